// ============================================================================
// sfc_ingress.sv
// Ingress parser and frame-record builder, one port
// ============================================================================

module sfc_ingress
  import sfc_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [71:0]         rx_data,
  input  logic                rx_valid,
  output logic                rx_ready,
  input  logic                rx_flush,

  input  logic                pb_ready,
  input  logic                core_ready,

  input  logic                pb_alloc_valid,
  output logic                pb_alloc_ready,
  input  logic [HANDLE_W-1:0] pb_alloc_handle,

  output logic                pb_wr_valid,
  input  logic                pb_wr_ready,
  output logic [HANDLE_W-1:0] pb_wr_handle,
  output logic [63:0]         pb_wr_data,
  output logic                pb_wr_first,
  output logic                pb_wr_last,
  output logic [LEN_W-1:0]    pb_wr_length,

  output logic                free_valid,
  input  logic                free_ready,
  output logic [HANDLE_W-1:0] free_handle,

  output logic                rec_valid,
  input  logic                rec_ready,
  output frame_rec_t          rec,

  output logic                count_frame,
  output logic                count_error,
  output logic                count_abort,
  output trace_event_t        trace
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  // A frame that reaches 255 words without eof is cut there, so that it stays
  // inside its 2 KB buffer and its length fits in 11 bits.
  localparam int MAX_WORDS = 255;

  typedef enum logic [1:0] {
    END_GOOD  = 2'd0,
    END_ERROR = 2'd1,
    END_ABORT = 2'd2
  } end_kind_t;

  // The two reserved bits of the frame word are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  frame_word_t head;
  /* verilator lint_on UNUSEDSIGNAL */
  assign head = frame_word_t'(rx_data);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic                held_valid;
  logic [HANDLE_W-1:0] held_handle;

  logic                in_frame;
  logic                abort_pending;
  logic                discard;
  logic [HANDLE_W-1:0] frame_handle;
  logic [7:0]          word_count;

  logic                out_valid;
  logic [63:0]         out_data;
  logic                out_first;
  logic                out_last;
  logic [LEN_W-1:0]    out_length;
  logic [HANDLE_W-1:0] out_handle;
  end_kind_t           out_end;

  logic [63:0]         header [5];
  logic [15:0]         stamp_counter;
  logic [15:0]         eof_stamp;

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------
  logic allow;
  logic out_fire;
  logic out_free;
  logic cut_here;
  logic take_word;
  logic take_pad;
  logic last_fire;

  // core_ready includes pb_ready
  assign allow    = rst_n && core_ready && !rx_flush;

  // A last word waits until the record and free registers are both empty, so
  // its end action always has a place to go.
  assign pb_wr_valid = out_valid && !(out_last && (rec_valid || free_valid));
  assign out_fire    = pb_wr_valid && pb_wr_ready;
  assign out_free    = !out_valid || out_fire;
  assign last_fire   = out_fire && out_last;

  logic [7:0] word_index;
  assign word_index = in_frame ? word_count : 8'd0;
  assign cut_here   = (word_index == 8'(MAX_WORDS - 1)) && !head.eof;

  always_comb begin
    rx_ready  = 1'b0;
    take_word = 1'b0;
    take_pad  = 1'b0;

    if (in_frame && (abort_pending || rx_flush || (rx_valid && head.sof))) begin
      take_pad = rst_n && out_free;
    end else if (allow) begin
      if (discard)
        rx_ready = !head.sof;
      else if (in_frame)
        rx_ready = out_free;
      else
        rx_ready = !head.sof || (held_valid && out_free);
      take_word = rx_valid && rx_ready && !discard && (in_frame || head.sof);
    end
  end

  assign pb_alloc_ready = rst_n && pb_ready && !held_valid;

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid    <= 1'b0;
      in_frame      <= 1'b0;
      abort_pending <= 1'b0;
      discard       <= 1'b0;
      word_count    <= '0;
    end else begin
      // A flush may end before the output stage frees up for the pad word,
      // so the abort is held until the pad is taken.
      abort_pending <= in_frame && !take_pad && (abort_pending || rx_flush);

      if (pb_alloc_valid && pb_alloc_ready)
        held_valid <= 1'b1;
      else if (take_word && !in_frame)
        held_valid <= 1'b0;

      if (take_pad) begin
        in_frame <= 1'b0;
      end else if (take_word) begin
        in_frame   <= !head.eof && !cut_here;
        discard    <= cut_here;
        word_count <= word_index + 1'b1;
      end else if (discard && (rx_flush || (allow && rx_valid && (head.eof || head.sof)))) begin
        discard <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pb_alloc_valid && pb_alloc_ready)
      held_handle <= pb_alloc_handle;
    if (take_word && !in_frame)
      frame_handle <= held_handle;
  end

  // --------------------------------------------------------------------------
  // Output stage to the buffer write port
  // --------------------------------------------------------------------------
  logic [LEN_W-1:0] word_bytes;
  logic [LEN_W-1:0] tail_bytes;

  assign word_bytes = {word_index, 3'b000};
  assign tail_bytes = head.eof ? LEN_W'(head.nbytes_m1) + LEN_W'(1) : LEN_W'(8);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (take_word || take_pad)
      out_valid <= 1'b1;
    else if (out_fire)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data   <= '0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
      out_length <= '0;
      out_handle <= '0;
      out_end    <= END_GOOD;
    end else if (take_pad) begin
      out_data   <= '0;
      out_first  <= 1'b0;
      out_last   <= 1'b1;
      out_length <= word_bytes + LEN_W'(8);
      out_handle <= frame_handle;
      out_end    <= END_ABORT;
    end else if (take_word) begin
      out_data   <= head.data;
      out_first  <= !in_frame;
      out_last   <= head.eof || cut_here;
      out_length <= word_bytes + tail_bytes;
      out_handle <= in_frame ? frame_handle : held_handle;
      if (head.err || cut_here)
        out_end <= END_ERROR;
      else
        out_end <= END_GOOD;
    end
  end

  assign pb_wr_data   = out_data;
  assign pb_wr_first  = out_first;
  assign pb_wr_last   = out_last;
  assign pb_wr_length = out_length;
  assign pb_wr_handle = out_handle;

  // --------------------------------------------------------------------------
  // Header capture
  // --------------------------------------------------------------------------
  // Bytes past nbytes_m1 of an eof word are zeroed, and so is every header
  // word that a short frame never reaches, so the key of a runt is defined.
  logic [63:0] byte_mask;
  logic [2:0]  header_index;

  always_comb begin
    for (int b = 0; b < 8; b++)
      byte_mask[b*8 +: 8] = (!head.eof || 3'(b) <= head.nbytes_m1) ? 8'hFF : 8'h00;
  end

  assign header_index = word_index[2:0];

  always_ff @(posedge clk) begin
    if (take_word && word_index < 8'd5) begin
      for (int w = 0; w < 5; w++) begin
        if (3'(w) == header_index)
          header[w] <= head.data & byte_mask;
        else if (!in_frame)
          header[w] <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Key and flow index
  // --------------------------------------------------------------------------
  logic [7:0]   hbyte [40];
  logic [47:0]  dst_mac;
  logic [47:0]  src_mac;
  logic [15:0]  ethertype;
  logic [3:0]   ip_version;
  logic [3:0]   ip_ihl;
  logic         ip_more_fragments;
  logic [12:0]  ip_fragment_offset;
  logic [7:0]   ip_proto;
  logic [31:0]  src_ip;
  logic [31:0]  dst_ip;
  logic [15:0]  src_port;
  logic [15:0]  dst_port;
  logic         is_ipv4;
  logic         has_ports;
  logic [111:0] mac_key;
  logic [103:0] key;
  logic [FLOW_W-1:0] flow;

  always_comb begin
    for (int i = 0; i < 40; i++)
      hbyte[i] = header[i / 8][(i % 8) * 8 +: 8];
  end

  assign dst_mac            = {hbyte[0], hbyte[1], hbyte[2], hbyte[3], hbyte[4], hbyte[5]};
  assign src_mac            = {hbyte[6], hbyte[7], hbyte[8], hbyte[9], hbyte[10], hbyte[11]};
  assign ethertype          = {hbyte[12], hbyte[13]};
  assign ip_version         = hbyte[14][7:4];
  assign ip_ihl             = hbyte[14][3:0];
  assign ip_more_fragments  = hbyte[20][5];
  assign ip_fragment_offset = {hbyte[20][4:0], hbyte[21]};
  assign ip_proto           = hbyte[23];
  assign src_ip             = {hbyte[26], hbyte[27], hbyte[28], hbyte[29]};
  assign dst_ip             = {hbyte[30], hbyte[31], hbyte[32], hbyte[33]};
  assign src_port           = {hbyte[34], hbyte[35]};
  assign dst_port           = {hbyte[36], hbyte[37]};

  assign is_ipv4   = (ethertype == 16'h0800) && (ip_version == 4'd4);
  assign has_ports = is_ipv4 && (ip_ihl == 4'd5) && !ip_more_fragments &&
                     (ip_fragment_offset == '0) &&
                     ((ip_proto == 8'd6) || (ip_proto == 8'd17));
  assign mac_key   = {dst_mac, src_mac, ethertype};

  always_comb begin
    if (has_ports)
      key = {src_ip, dst_ip, ip_proto, src_port, dst_port};
    else if (is_ipv4)
      key = {src_ip, dst_ip, ip_proto, 32'h0};
    else
      key = mac_key[103:0] ^ {96'h0, mac_key[111:104]};
  end

  assign flow = flow_index(key);

  // --------------------------------------------------------------------------
  // Timestamp
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      stamp_counter <= '0;
    else
      stamp_counter <= stamp_counter + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (take_word && head.eof)
      eof_stamp <= stamp_counter;
  end

  // --------------------------------------------------------------------------
  // End of frame
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid  <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (last_fire && out_end == END_GOOD)
        rec_valid <= 1'b1;
      else if (rec_ready)
        rec_valid <= 1'b0;

      if (last_fire && out_end != END_GOOD)
        free_valid <= 1'b1;
      else if (free_ready)
        free_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec         <= '0;
      free_handle <= '0;
    end else if (last_fire) begin
      rec.flow         <= flow;
      rec.handle       <= out_handle;
      rec.length       <= out_length;
      rec.ingress_port <= PORT;
      rec.ip_proto     <= is_ipv4 ? ip_proto : 8'h00;
      rec.l4_dport     <= has_ports ? dst_port : 16'h0000;
      rec.timestamp    <= eof_stamp;
      free_handle      <= out_handle;
    end
  end

  // --------------------------------------------------------------------------
  // Counters and trace
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_frame <= 1'b0;
      count_error <= 1'b0;
      count_abort <= 1'b0;
      trace       <= '0;
    end else begin
      count_frame <= last_fire && out_end == END_GOOD;
      count_error <= last_fire && out_end == END_ERROR;
      count_abort <= last_fire && out_end == END_ABORT;

      trace.valid <= last_fire;
      trace.code  <= (out_end == END_GOOD) ? (EV_RX_ACCEPT | 8'(PORT)) : (EV_RX_DROP | 8'(PORT));
      trace.flow  <= (out_end == END_GOOD) ? flow : '0;
      trace.tag   <= '0;
      trace.seq   <= '0;
    end
  end

endmodule
