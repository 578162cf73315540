// ============================================================================
// sfc_check_owner.sv
// Tag map and handle map ownership checks
// ============================================================================

module sfc_check_owner
  import sfc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // flow table S3
  input  logic                                tag_valid,
  input  logic [1:0]                          tag_kind,
  input  logic [TAG_W-1:0]                    tag,
  input  logic [FLOW_W-1:0]                   tag_flow,
  input  logic [SEQ_W-1:0]                    tag_seq,
  input  logic                                tag_port,

  // packet-buffer boundary
  input  logic [NUM_PORTS-1:0]                alloc_valid,
  input  logic [NUM_PORTS-1:0][HANDLE_W-1:0]  alloc_handle,
  input  logic                                free_valid,
  input  logic [HANDLE_W-1:0]                 free_handle,

  output logic [2:0]                          unchecked_steps,
  output logic [9:0]                          tags_held,
  output logic [NUM_PORTS-1:0][11:0]          handles_held,

  output trace_event_t                        tag_violation,
  output logic                                tag_violation_port,
  output trace_event_t                        free_violation,
  output trace_event_t                        alloc_violation,
  output logic                                alloc_violation_late
);

  localparam logic [1:0] KIND_ISSUE   = 2'd0;
  localparam logic [1:0] KIND_NO_FLOW = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;

  localparam logic [7:0] CODE_TAG_TAKEN       = 8'h84;
  localparam logic [7:0] CODE_TAG_RETURNED    = 8'h85;
  localparam logic [7:0] CODE_HANDLE_TAKEN    = 8'h86;
  localparam logic [7:0] CODE_HANDLE_RETURNED = 8'h87;

  localparam int WORDS  = NUM_HANDLES / 4;
  localparam int WORD_W = HANDLE_W - 2;

  // --------------------------------------------------------------------------
  // Clears from the core reset release
  // --------------------------------------------------------------------------
  logic              tag_clearing;
  logic              handle_clearing;
  logic [WORD_W-1:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_clearing    <= 1'b1;
      handle_clearing <= 1'b1;
      clear_index     <= '0;
    end else if (handle_clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == WORD_W'(NUM_TAGS / 4 - 1))
        tag_clearing <= 1'b0;
      if (clear_index == '1)
        handle_clearing <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Tag map
  // --------------------------------------------------------------------------
  // The event reads its word and writes it back at the end of its own cycle,
  // so the next event reads the new word.
  logic       tag_apply;
  logic [3:0] tag_word;
  logic [3:0] tag_new_word;
  logic       tag_bit;
  logic       tag_taken_twice;
  logic       tag_returned_twice;

  assign tag_apply = tag_valid && !tag_clearing;
  assign tag_bit   = tag_word[tag[1:0]];

  always_comb begin
    tag_new_word = tag_word;
    if (tag_kind == KIND_ISSUE)
      tag_new_word[tag[1:0]] = 1'b1;
    else if (tag_kind == KIND_RELEASE)
      tag_new_word[tag[1:0]] = 1'b0;
  end

  cell_regfile_2p #(.WIDTH(4), .DEPTH(NUM_TAGS / 4)) u_tag_map (
    .clk   (clk),
    .we    (tag_clearing || tag_apply),
    .waddr (tag_clearing ? clear_index[TAG_W-3:0] : tag[TAG_W-1:2]),
    .wdata (tag_clearing ? 4'h0 : tag_new_word),
    .raddr (tag[TAG_W-1:2]),
    .rdata (tag_word)
  );

  assign tag_taken_twice    = tag_apply && tag_bit &&
                              (tag_kind == KIND_ISSUE || tag_kind == KIND_NO_FLOW);
  assign tag_returned_twice = tag_apply && !tag_bit && (tag_kind == KIND_RELEASE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_held           <= '0;
      tag_violation.valid <= 1'b0;
    end else begin
      if (tag_apply && tag_kind == KIND_ISSUE && !tag_bit)
        tags_held <= tags_held + 1'b1;
      else if (tag_apply && tag_kind == KIND_RELEASE && tag_bit)
        tags_held <= tags_held - 1'b1;
      tag_violation.valid <= tag_taken_twice || tag_returned_twice;
    end
  end

  always_ff @(posedge clk) begin
    tag_violation.code <= tag_returned_twice ? CODE_TAG_RETURNED : CODE_TAG_TAKEN;
    tag_violation.flow <= tag_flow;
    tag_violation.tag  <= tag;
    tag_violation.seq  <= (tag_kind == KIND_ISSUE) ? tag_seq : 16'h0;
    tag_violation_port <= (tag_kind == KIND_RELEASE) ? 1'b0 : tag_port;
  end

  // --------------------------------------------------------------------------
  // Handle map, boundary events
  // --------------------------------------------------------------------------
  // Each stream reads in its first cycle, decides in its second and writes in
  // its third. The allocations of both devices share one stream, so one of
  // device 1 beside one of device 0 waits a cycle in the holding register.
  logic [NUM_PORTS-1:0]                alloc_in;
  logic [NUM_PORTS-1:0][HANDLE_W-1:0]  alloc_in_handle;
  logic                                free_in;
  logic [HANDLE_W-1:0]                 free_in_handle;
  logic                                hold_valid;
  logic [HANDLE_W-1:0]                 hold_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_in <= '0;
      free_in  <= 1'b0;
    end else begin
      alloc_in <= alloc_valid;
      free_in  <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_in_handle <= alloc_handle;
    free_in_handle  <= free_handle;
  end

  // first cycle
  logic                read_free;
  logic                read_alloc;
  logic                read_alloc_late;
  logic [HANDLE_W-1:0] read_alloc_handle;
  logic [1:0]          alloc_dropped;
  logic                free_dropped;

  always_comb begin
    read_free         = free_in && !handle_clearing;
    free_dropped      = free_in && handle_clearing;
    read_alloc        = 1'b0;
    read_alloc_late   = 1'b0;
    read_alloc_handle = alloc_in_handle[0];
    alloc_dropped     = '0;
    if (handle_clearing) begin
      alloc_dropped = 2'(alloc_in[0]) + 2'(alloc_in[1]);
    end else if (hold_valid) begin
      read_alloc        = 1'b1;
      read_alloc_late   = 1'b1;
      read_alloc_handle = hold_handle;
      alloc_dropped     = 2'(alloc_in[0]) + 2'(alloc_in[1]);
    end else if (alloc_in[0]) begin
      read_alloc        = 1'b1;
      read_alloc_handle = alloc_in_handle[0];
    end else if (alloc_in[1]) begin
      read_alloc        = 1'b1;
      read_alloc_handle = alloc_in_handle[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= !handle_clearing && !hold_valid && alloc_in[0] && alloc_in[1];
    hold_handle <= alloc_in_handle[1];
  end

  // --------------------------------------------------------------------------
  // Handle map arrays
  // --------------------------------------------------------------------------
  // The map is the XOR of an allocation array and a free array, each held
  // twice so that every stream reads both arrays on ports of its own.
  typedef struct packed {
    logic                valid;
    logic [HANDLE_W-1:0] handle;
    logic [3:0]          word;
  } write_t;

  logic                alloc_stage2_valid;
  logic [HANDLE_W-1:0] alloc_stage2_handle;
  logic                free_stage2_valid;
  logic [HANDLE_W-1:0] free_stage2_handle;
  write_t alloc_stage3;
  write_t free_stage3;
  write_t alloc_stage4;
  write_t free_stage4;
  logic   alloc_stage2_late;

  logic [3:0] alloc_array_a;
  logic [3:0] alloc_array_f;
  logic [3:0] free_array_a;
  logic [3:0] free_array_f;

  logic              alloc_we;
  logic [WORD_W-1:0] alloc_waddr;
  logic [3:0]        alloc_wdata;
  logic              free_we;
  logic [WORD_W-1:0] free_waddr;
  logic [3:0]        free_wdata;

  assign alloc_we    = handle_clearing || alloc_stage3.valid;
  assign alloc_waddr = handle_clearing ? clear_index : alloc_stage3.handle[HANDLE_W-1:2];
  assign alloc_wdata = handle_clearing ? 4'h0 : alloc_stage3.word;
  assign free_we     = handle_clearing || free_stage3.valid;
  assign free_waddr  = handle_clearing ? clear_index : free_stage3.handle[HANDLE_W-1:2];
  assign free_wdata  = handle_clearing ? 4'h0 : free_stage3.word;

  // allocation array, copy of the allocation stream
  cell_sram_2p #(.WIDTH(4), .DEPTH(WORDS), .OUTREG(0)) u_alloc_array_a (
    .clk   (clk),
    .we    (alloc_we),
    .waddr (alloc_waddr),
    .wdata (alloc_wdata),
    .re    (read_alloc),
    .raddr (read_alloc_handle[HANDLE_W-1:2]),
    .rdata (alloc_array_a)
  );

  // allocation array, copy of the free stream
  cell_sram_2p #(.WIDTH(4), .DEPTH(WORDS), .OUTREG(0)) u_alloc_array_f (
    .clk   (clk),
    .we    (alloc_we),
    .waddr (alloc_waddr),
    .wdata (alloc_wdata),
    .re    (read_free),
    .raddr (free_in_handle[HANDLE_W-1:2]),
    .rdata (alloc_array_f)
  );

  // free array, copy of the allocation stream
  cell_sram_2p #(.WIDTH(4), .DEPTH(WORDS), .OUTREG(0)) u_free_array_a (
    .clk   (clk),
    .we    (free_we),
    .waddr (free_waddr),
    .wdata (free_wdata),
    .re    (read_alloc),
    .raddr (read_alloc_handle[HANDLE_W-1:2]),
    .rdata (free_array_a)
  );

  // free array, copy of the free stream
  cell_sram_2p #(.WIDTH(4), .DEPTH(WORDS), .OUTREG(0)) u_free_array_f (
    .clk   (clk),
    .we    (free_we),
    .waddr (free_waddr),
    .wdata (free_wdata),
    .re    (read_free),
    .raddr (free_in_handle[HANDLE_W-1:2]),
    .rdata (free_array_f)
  );

  // --------------------------------------------------------------------------
  // Decide, second cycle
  // --------------------------------------------------------------------------
  // A word read in the first cycle misses the writes decided in the two
  // cycles before, and misses the event of the other stream decided beside
  // it, so those words are taken from the pipeline instead. A free goes
  // before an allocation of its own cycle, and after one from the holding
  // register, which came a cycle earlier.
  function automatic logic [3:0] forward(input logic [3:0] array_word,
                                         input logic [WORD_W-1:0] address,
                                         input write_t newer, input write_t older);
    if (newer.valid && newer.handle[HANDLE_W-1:2] == address)
      return newer.word;
    else if (older.valid && older.handle[HANDLE_W-1:2] == address)
      return older.word;
    else
      return array_word;
  endfunction

  logic [WORD_W-1:0] free_address;
  logic [1:0]        free_lane;
  logic [WORD_W-1:0] alloc_address;
  logic [1:0]        alloc_lane;
  logic              same_word;

  assign free_address  = free_stage2_handle[HANDLE_W-1:2];
  assign free_lane     = free_stage2_handle[1:0];
  assign alloc_address = alloc_stage2_handle[HANDLE_W-1:2];
  assign alloc_lane    = alloc_stage2_handle[1:0];
  assign same_word     = free_stage2_valid && alloc_stage2_valid && (free_address == alloc_address);

  // allocation ahead of the free
  logic [3:0] alloc_word_now;
  logic [3:0] alloc_free_early;
  logic [3:0] alloc_early_word;

  assign alloc_word_now   = forward(alloc_array_a, alloc_address, alloc_stage3, alloc_stage4);
  assign alloc_free_early = forward(free_array_a, alloc_address, free_stage3, free_stage4);

  always_comb begin
    alloc_early_word             = alloc_word_now;
    alloc_early_word[alloc_lane] = !alloc_free_early[alloc_lane];
  end

  // free
  logic [3:0] free_word_now;
  logic [3:0] free_alloc_word;
  logic       free_held;
  logic [3:0] free_new_word;

  assign free_word_now = forward(free_array_f, free_address, free_stage3, free_stage4);

  always_comb begin
    free_alloc_word = forward(alloc_array_f, free_address, alloc_stage3, alloc_stage4);
    if (same_word && alloc_stage2_late)
      free_alloc_word = alloc_early_word;
  end

  assign free_held = free_word_now[free_lane] ^ free_alloc_word[free_lane];

  always_comb begin
    free_new_word            = free_word_now;
    free_new_word[free_lane] = free_alloc_word[free_lane];
  end

  // allocation
  logic [3:0] alloc_free_word;
  logic       alloc_held;
  logic [3:0] alloc_new_word;

  always_comb begin
    alloc_free_word = alloc_free_early;
    if (same_word && !alloc_stage2_late)
      alloc_free_word = free_new_word;
  end

  assign alloc_held = alloc_word_now[alloc_lane] ^ alloc_free_word[alloc_lane];

  always_comb begin
    alloc_new_word             = alloc_word_now;
    alloc_new_word[alloc_lane] = !alloc_free_word[alloc_lane];
  end

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_stage2_valid  <= 1'b0;
      alloc_stage2_valid <= 1'b0;
      free_stage3.valid  <= 1'b0;
      alloc_stage3.valid <= 1'b0;
    end else begin
      free_stage2_valid  <= read_free;
      alloc_stage2_valid <= read_alloc;
      free_stage3.valid  <= free_stage2_valid;
      alloc_stage3.valid <= alloc_stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_stage2_handle  <= free_in_handle;
    alloc_stage2_handle <= read_alloc_handle;
    alloc_stage2_late   <= read_alloc_late;
    free_stage3.handle  <= free_stage2_handle;
    free_stage3.word    <= free_new_word;
    alloc_stage3.handle <= alloc_stage2_handle;
    alloc_stage3.word   <= alloc_new_word;
    free_stage4         <= free_stage3;
    alloc_stage4        <= alloc_stage3;
    if (!rst_n) begin
      free_stage4.valid  <= 1'b0;
      alloc_stage4.valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Held counts and violations, third cycle
  // --------------------------------------------------------------------------
  logic                 free_returned_twice;
  logic                 alloc_taken_twice;
  logic                 free_device;
  logic                 alloc_device;
  logic [NUM_PORTS-1:0] handle_taken;
  logic [NUM_PORTS-1:0] handle_returned;

  assign free_returned_twice = free_stage2_valid && !free_held;
  assign alloc_taken_twice   = alloc_stage2_valid && alloc_held;
  assign free_device         = free_stage2_handle[HANDLE_W-1];
  assign alloc_device        = alloc_stage2_handle[HANDLE_W-1];

  // The held counts move a cycle after the map, which keeps the map read and
  // its forwarding off the count's carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handle_taken          <= '0;
      handle_returned       <= '0;
      handles_held          <= '0;
      free_violation.valid  <= 1'b0;
      alloc_violation.valid <= 1'b0;
    end else begin
      for (int device = 0; device < NUM_PORTS; device++) begin
        handle_taken[device]    <= alloc_stage2_valid && !alloc_held && alloc_device == 1'(device);
        handle_returned[device] <= free_stage2_valid  &&  free_held  && free_device  == 1'(device);
        handles_held[device]    <= handles_held[device] + 12'(handle_taken[device])
                                                        - 12'(handle_returned[device]);
      end
      free_violation.valid  <= free_returned_twice;
      alloc_violation.valid <= alloc_taken_twice;
    end
  end

  always_ff @(posedge clk) begin
    free_violation.code   <= CODE_HANDLE_RETURNED;
    free_violation.flow   <= '0;
    free_violation.tag    <= '0;
    free_violation.seq    <= SEQ_W'(free_stage2_handle);
    alloc_violation.code  <= CODE_HANDLE_TAKEN;
    alloc_violation.flow  <= '0;
    alloc_violation.tag   <= '0;
    alloc_violation.seq   <= SEQ_W'(alloc_stage2_handle);
    alloc_violation_late  <= alloc_stage2_late;
  end

  // --------------------------------------------------------------------------
  // Events not applied
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      unchecked_steps <= '0;
    else
      unchecked_steps <= 3'(tag_valid && tag_clearing) + 3'(free_dropped) + 3'(alloc_dropped);
  end

endmodule
