// ============================================================================
// mac_rx.sv
// Receive MAC: framing, checks and word assembly
// ============================================================================

module mac_rx
  import mac_pkg::*;
#(
  parameter int FIFO_DEPTH = 1024
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  gmii_rxd,
  input  logic        gmii_rx_dv,
  input  logic        gmii_rx_er,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [103:0] fifo_data,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_level,

  output logic        link_up,
  output logic        pause_valid,
  output logic [15:0] pause_quanta,

  output logic        count_frame,
  output logic        count_fcs_error,
  output logic        count_length_error,
  output logic        count_overflow,
  output logic        count_pause,
  output logic        count_abort
);

  // The byte stream is delayed by LINE_DEPTH cycles before assembly, so that
  // the PAUSE decision (bytes 0 to 15) is known at the first byte and the
  // four FCS bytes can be left out without a second write in one cycle.
  localparam int LINE_DEPTH = 20;
  localparam int OUT        = LINE_DEPTH;

  // A giant frame stops writing data words here and still ends with its eof
  // word, so no frame takes more than MAX_WORDS + 1 entries. The room check
  // keeps four more, for the level seen a few cycles late.
  localparam int MAX_WORDS  = (MAX_FRAME_VLAN - 4 + 7) / 8;
  localparam int ROOM_LIMIT = FIFO_DEPTH - (MAX_WORDS + 1) - 4;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic [7:0] rxd;
  logic       rx_dv;
  logic       rx_er;
  logic       rx_sfd;
  logic       rx_preamble;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxd         <= '0;
      rx_dv       <= 1'b0;
      rx_er       <= 1'b0;
      rx_sfd      <= 1'b0;
      rx_preamble <= 1'b0;
    end else begin
      rxd         <= gmii_rxd;
      rx_dv       <= gmii_rx_dv;
      rx_er       <= gmii_rx_er;
      rx_sfd      <= (gmii_rxd == 8'hD5);
      rx_preamble <= (gmii_rxd == 8'h55);
    end
  end

  // --------------------------------------------------------------------------
  // In-band link status
  // --------------------------------------------------------------------------
  // Link up needs the link bit, 125 MHz RXC and full duplex.
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_up <= 1'b0;
    else if (!rx_dv && !rx_er)
      link_up <= rxd[0] && (rxd[2:1] == 2'b10) && rxd[3];
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  logic in_frame;
  logic preamble_bad;
  logic data_byte;
  logic frame_end;

  assign data_byte = rx_dv && in_frame;
  assign frame_end = !rx_dv && in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      preamble_bad <= 1'b0;
    end else if (!rx_dv) begin
      in_frame     <= 1'b0;
      preamble_bad <= 1'b0;
    end else if (!in_frame && !preamble_bad) begin
      if (rx_sfd)
        in_frame <= 1'b1;
      else if (!rx_preamble)
        preamble_bad <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Frame checks
  // --------------------------------------------------------------------------
  logic        start;
  logic [10:0] byte_count;
  logic [31:0] crc;
  logic        header_match;
  logic        vlan_high;
  logic        vlan;
  logic        code_error;

  assign start = rx_dv && !in_frame && !preamble_bad && rx_sfd;

  always_ff @(posedge clk) begin
    if (start) begin
      byte_count   <= '0;
      crc          <= CRC_INIT;
      header_match <= 1'b1;
      vlan_high    <= 1'b0;
      vlan         <= 1'b0;
      code_error   <= 1'b0;
    end else if (data_byte) begin
      if (byte_count != '1)
        byte_count <= byte_count + 1'b1;
      crc <= crc32_byte(crc, rxd);

      if (byte_count < 11'd16 && pause_header_checked(byte_count[3:0]) &&
          rxd != pause_header_byte(byte_count[3:0]))
        header_match <= 1'b0;
      if (byte_count == 11'd12)
        vlan_high <= (rxd == VLAN_TYPE[15:8]);
      if (byte_count == 11'd13)
        vlan <= vlan_high && (rxd == VLAN_TYPE[7:0]);
      if (byte_count == 11'd16)
        pause_quanta[15:8] <= rxd;
      if (byte_count == 11'd17)
        pause_quanta[7:0] <= rxd;

      if (rx_er)
        code_error <= 1'b1;
    end
  end

  // end of frame, registered once, applied in the next cycle
  logic end_seen;
  logic end_fcs_ok;
  logic end_length_ok;
  logic end_code_error;
  logic end_pause;
  logic end_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_seen <= 1'b0;
    end else begin
      end_seen <= frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      end_fcs_ok     <= (crc == CRC_RESIDUE);
      end_length_ok  <= (byte_count >= 11'(MIN_FRAME)) &&
                        (byte_count <= (vlan ? 11'(MAX_FRAME_VLAN) : 11'(MAX_FRAME)));
      end_code_error <= code_error;
      end_pause      <= header_match && (byte_count >= 11'd16);
    end
  end

  assign end_error = !end_fcs_ok || !end_length_ok || end_code_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_valid        <= 1'b0;
      count_fcs_error    <= 1'b0;
      count_length_error <= 1'b0;
      count_pause        <= 1'b0;
    end else begin
      pause_valid        <= end_seen && end_pause && !end_error;
      count_pause        <= end_seen && end_pause && !end_error;
      count_fcs_error    <= end_seen && !end_fcs_ok;
      count_length_error <= end_seen && !end_length_ok;
    end
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------
  // An end marker (the cycle after the last FCS byte) carries the frame's
  // error flag, and a frame's first byte picks up its PAUSE class on the way.
  typedef struct packed {
    logic       valid;
    logic       marker;
    logic       error;
    logic       rx_error;
    logic       pause;
    logic [7:0] data;
  } line_entry_t;

  line_entry_t line [OUT+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= OUT; stage++)
        line[stage] <= '0;
    end else begin
      line[0] <= '{valid: data_byte, marker: frame_end, error: 1'b0, rx_error: 1'b0, pause: 1'b0,
                   data: rxd};

      line[1]       <= line[0];
      line[1].error <= line[0].marker && end_error;
      line[1].rx_error <= line[0].marker && end_code_error;

      for (int stage = 2; stage <= OUT; stage++)
        line[stage] <= line[stage-1];

      // byte 0 sits at stage 15 when byte 15 has just been checked
      line[16].pause <= line[15].valid && !line[16].valid && header_match &&
                        (byte_count >= 11'd16);
    end
  end

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------
  // The FIFO ready and level are registered before use, so a flush is seen
  // one cycle late. A flush lasts several cycles, so the write issued in that
  // cycle is refused as well and the frame is still cut cleanly.
  logic room_ok;
  logic refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_ok     <= 1'b0;
      refused     <= 1'b0;
    end else begin
      room_ok     <= fifo_ready && (fifo_level <= ($clog2(FIFO_DEPTH)+1)'(ROOM_LIMIT));
      refused     <= fifo_valid && !fifo_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------
  logic        payload;
  logic        last;
  logic        words_room;
  logic        first;
  logic        frame_open;
  logic        frame_keep;
  logic        frame_cut;
  logic        frame_truncated;
  logic        word_sof;
  logic [7:0]  lane_select;
  logic [2:0]  lane;
  logic [7:0]  words_written;
  logic [63:0] word;
  logic [63:0] word_next;
  logic        keep_now;
  logic        admit;
  logic        write_word;

  // payload and last are found one stage early and registered, so they
  // line up with line[OUT]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload <= 1'b0;
      last    <= 1'b0;
    end else begin
      payload <= line[OUT-1].valid && line[OUT-2].valid && line[OUT-3].valid &&
                 line[OUT-4].valid && line[OUT-5].valid;
      last    <= line[OUT-1].valid && line[OUT-2].valid && line[OUT-3].valid &&
                 line[OUT-4].valid && line[OUT-5].valid && !line[OUT-6].valid;
    end
  end

  assign first    = payload && !frame_open;
  assign admit    = !line[OUT].pause && room_ok;
  assign keep_now = first ? admit : (frame_keep && !refused);

  // lane 0 of a new word clears the lanes above it
  always_comb begin
    for (int lane_index = 0; lane_index < 8; lane_index++) begin
      if (lane_select[lane_index])
        word_next[lane_index*8 +: 8] = line[OUT].data;
      else if (lane_select[0])
        word_next[lane_index*8 +: 8] = 8'h00;
      else
        word_next[lane_index*8 +: 8] = word[lane_index*8 +: 8];
    end
  end

  assign write_word = payload && keep_now && (lane_select[7] || last) &&
                      (last || words_room || first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open      <= 1'b0;
      frame_keep      <= 1'b0;
      frame_cut       <= 1'b0;
      frame_truncated <= 1'b0;
      word_sof        <= 1'b0;
      lane_select     <= 8'h01;
      lane            <= '0;
      words_written   <= '0;
      words_room      <= 1'b1;
      word            <= '0;
      fifo_valid      <= 1'b0;
      fifo_data       <= '0;
      count_overflow  <= 1'b0;
    end else begin
      count_overflow <= first && !admit && !line[OUT].pause;

      // The word and the FIFO data load in every cycle, so neither has an
      // enable: payload and write_word each drive a few control flops only.
      // Outside payload the word holds junk, and lane 0 of the next frame
      // clears it; the FIFO data is read only with fifo_valid.
      word <= word_next;
      if (payload) begin
        if (lane_select[7] || last) begin
          lane_select <= 8'h01;
          lane        <= '0;
        end else begin
          lane_select <= {lane_select[6:0], 1'b0};
          lane        <= lane + 1'b1;
        end
      end

      if (first) begin
        word_sof        <= 1'b1;
        words_written   <= '0;
        words_room      <= 1'b1;
        frame_truncated <= 1'b0;
      end

      // A frame is counted once, as its end marker leaves the line. Its last
      // refusal comes three cycles before that, and the next frame's first
      // refusal at least four cycles after.
      if (line[OUT].marker)
        frame_cut <= 1'b0;
      else if (refused)
        frame_cut <= 1'b1;

      if (payload) begin
        frame_open <= !last;
        frame_keep <= keep_now && !last;
      end else if (refused) begin
        frame_keep <= 1'b0;
      end

      if (payload && keep_now && (lane_select[7] || last) && !write_word)
        frame_truncated <= 1'b1;

      // The kept FCS rides on every word and counts only on the eof word.
      fifo_valid <= write_word;
      fifo_data  <= {line[OUT-4].data, line[OUT-3].data, line[OUT-2].data, line[OUT-1].data,
                     2'b00,
                     last && (line[OUT-5].error || frame_truncated),
                     last,
                     first || word_sof,
                     lane,
                     word_next};
      if (write_word) begin
        word_sof      <= 1'b0;
        words_written <= words_written + 1'b1;
        if (words_written == 8'(MAX_WORDS - 1) && !first)
          words_room <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame counts
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_frame <= 1'b0;
      count_abort <= 1'b0;
    end else begin
      count_frame <= fifo_valid && fifo_ready && fifo_data[68] && !fifo_data[69];
      count_abort <= line[OUT].marker && (line[OUT].rx_error || frame_cut);
    end
  end

endmodule
