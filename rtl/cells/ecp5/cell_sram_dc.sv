// ============================================================================
// cell_sram_dc.sv
// Dual-clock two-port SRAM on DP16KD tiles, ECP5 view
// ============================================================================

module cell_sram_dc #(
  parameter int WIDTH  = 36,
  parameter int DEPTH  = 512,
  parameter int OUTREG = 0
) (
  input  logic                     wclk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     rclk,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  localparam int ADDR_W = $clog2(DEPTH);

  // ----------------------------------------------------------------------------
  // Tile shape
  // ----------------------------------------------------------------------------
  // One tile covers the whole depth, so no depth multiplexer is ever built.
  localparam int TILE_W = (DEPTH <= 512)  ? 36 :
                          (DEPTH <= 1024) ? 18 :
                          (DEPTH <= 2048) ? 9  :
                          (DEPTH <= 4096) ? 4  :
                          (DEPTH <= 8192) ? 2  : 1;
  localparam int TILE_ADDR_LSB = (TILE_W == 36) ? 5 :
                                 (TILE_W == 18) ? 4 :
                                 (TILE_W == 9)  ? 3 :
                                 (TILE_W == 4)  ? 2 :
                                 (TILE_W == 2)  ? 1 : 0;
  localparam int TILE_ADDR_W = 14 - TILE_ADDR_LSB;
  localparam int TILES = (WIDTH + TILE_W - 1) / TILE_W;
  localparam string REGMODE = (OUTREG != 0) ? "OUTREG" : "NOREG";

  initial begin
    if (DEPTH > 16384)
      $fatal(1, "cell_sram_dc: depth %0d exceeds one tile", DEPTH);
  end

  logic [TILES*TILE_W-1:0] wide_wdata;
  logic [TILES*TILE_W-1:0] wide_rdata;
  logic [13:0]             write_address;
  logic [13:0]             read_address;
  logic                    read_done;

  assign wide_wdata = {{(TILES*TILE_W-WIDTH){1'b0}}, wdata};
  assign rdata      = wide_rdata[WIDTH-1:0];

  always_comb begin
    write_address = '0;
    read_address  = '0;
    write_address[TILE_ADDR_LSB +: TILE_ADDR_W] = TILE_ADDR_W'(waddr);
    read_address[TILE_ADDR_LSB +: TILE_ADDR_W]  = TILE_ADDR_W'(raddr);
  end

  // The output register loads only in the cycle after a read, as in the model.
  // Behind an output register the array is read in every cycle, because only
  // a word that the register takes can be seen. The read enable then reaches
  // no tile: its hold time at CEB (71 ps) fell short beside a flop in the next
  // quadrant, while OCEB has none.
  logic read_enable;

  assign read_enable = (OUTREG != 0) ? 1'b1 : re;

  always_ff @(posedge rclk)
    read_done <= re;

  // ----------------------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------------------
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic [35:0] tile_wdata;
    logic [35:0] tile_rdata;
    logic [13:0] port_a_address;
    logic [17:0] port_a_data;
    logic [17:0] port_b_data;
    logic [17:0] port_a_out;
    logic [17:0] port_b_out;

    assign tile_wdata = 36'(wide_wdata[tile*TILE_W +: TILE_W]);

    // 36-bit tiles write through both data buses of port A with all four byte
    // enables in the low address bits; narrower tiles use port A alone.
    if (TILE_W == 36) begin : g_wide
      assign port_a_address = {write_address[13:4], 4'b1111};
      assign port_a_data    = tile_wdata[17:0];
      assign port_b_data    = tile_wdata[35:18];
      assign tile_rdata     = {port_b_out, port_a_out};
    end else if (TILE_W == 18) begin : g_half
      assign port_a_address = {write_address[13:2], 2'b11};
      assign port_a_data    = tile_wdata[17:0];
      assign port_b_data    = '0;
      assign tile_rdata     = {18'h0, port_b_out};
    end else begin : g_narrow
      assign port_a_address = write_address;
      assign port_a_data    = tile_wdata[17:0];
      assign port_b_data    = '0;
      assign tile_rdata     = {18'h0, port_b_out};
    end

    assign wide_rdata[tile*TILE_W +: TILE_W] = tile_rdata[TILE_W-1:0];

    DP16KD #(
      .DATA_WIDTH_A (TILE_W),
      .DATA_WIDTH_B (TILE_W),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    (REGMODE),
      .RESETMODE    ("SYNC"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .GSR          ("DISABLED")
    ) u_tile (
      .CLKA (wclk), .CEA (we), .OCEA (1'b0), .WEA (we), .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (port_a_address[13]), .ADA12 (port_a_address[12]), .ADA11 (port_a_address[11]),
      .ADA10 (port_a_address[10]), .ADA9  (port_a_address[9]),  .ADA8  (port_a_address[8]),
      .ADA7  (port_a_address[7]),  .ADA6  (port_a_address[6]),  .ADA5  (port_a_address[5]),
      .ADA4  (port_a_address[4]),  .ADA3  (port_a_address[3]),  .ADA2  (port_a_address[2]),
      .ADA1  (port_a_address[1]),  .ADA0  (port_a_address[0]),
      .DIA17 (port_a_data[17]), .DIA16 (port_a_data[16]), .DIA15 (port_a_data[15]),
      .DIA14 (port_a_data[14]), .DIA13 (port_a_data[13]), .DIA12 (port_a_data[12]),
      .DIA11 (port_a_data[11]), .DIA10 (port_a_data[10]), .DIA9  (port_a_data[9]),
      .DIA8  (port_a_data[8]),  .DIA7  (port_a_data[7]),  .DIA6  (port_a_data[6]),
      .DIA5  (port_a_data[5]),  .DIA4  (port_a_data[4]),  .DIA3  (port_a_data[3]),
      .DIA2  (port_a_data[2]),  .DIA1  (port_a_data[1]),  .DIA0  (port_a_data[0]),
      .DOA17 (port_a_out[17]), .DOA16 (port_a_out[16]), .DOA15 (port_a_out[15]),
      .DOA14 (port_a_out[14]), .DOA13 (port_a_out[13]), .DOA12 (port_a_out[12]),
      .DOA11 (port_a_out[11]), .DOA10 (port_a_out[10]), .DOA9  (port_a_out[9]),
      .DOA8  (port_a_out[8]),  .DOA7  (port_a_out[7]),  .DOA6  (port_a_out[6]),
      .DOA5  (port_a_out[5]),  .DOA4  (port_a_out[4]),  .DOA3  (port_a_out[3]),
      .DOA2  (port_a_out[2]),  .DOA1  (port_a_out[1]),  .DOA0  (port_a_out[0]),
      .CLKB (rclk), .CEB (read_enable), .OCEB (read_done), .WEB (1'b0), .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (read_address[13]), .ADB12 (read_address[12]), .ADB11 (read_address[11]),
      .ADB10 (read_address[10]), .ADB9  (read_address[9]),  .ADB8  (read_address[8]),
      .ADB7  (read_address[7]),  .ADB6  (read_address[6]),  .ADB5  (read_address[5]),
      .ADB4  (read_address[4]),  .ADB3  (read_address[3]),  .ADB2  (read_address[2]),
      .ADB1  (read_address[1]),  .ADB0  (read_address[0]),
      .DIB17 (port_b_data[17]), .DIB16 (port_b_data[16]), .DIB15 (port_b_data[15]),
      .DIB14 (port_b_data[14]), .DIB13 (port_b_data[13]), .DIB12 (port_b_data[12]),
      .DIB11 (port_b_data[11]), .DIB10 (port_b_data[10]), .DIB9  (port_b_data[9]),
      .DIB8  (port_b_data[8]),  .DIB7  (port_b_data[7]),  .DIB6  (port_b_data[6]),
      .DIB5  (port_b_data[5]),  .DIB4  (port_b_data[4]),  .DIB3  (port_b_data[3]),
      .DIB2  (port_b_data[2]),  .DIB1  (port_b_data[1]),  .DIB0  (port_b_data[0]),
      .DOB17 (port_b_out[17]), .DOB16 (port_b_out[16]), .DOB15 (port_b_out[15]),
      .DOB14 (port_b_out[14]), .DOB13 (port_b_out[13]), .DOB12 (port_b_out[12]),
      .DOB11 (port_b_out[11]), .DOB10 (port_b_out[10]), .DOB9  (port_b_out[9]),
      .DOB8  (port_b_out[8]),  .DOB7  (port_b_out[7]),  .DOB6  (port_b_out[6]),
      .DOB5  (port_b_out[5]),  .DOB4  (port_b_out[4]),  .DOB3  (port_b_out[3]),
      .DOB2  (port_b_out[2]),  .DOB1  (port_b_out[1]),  .DOB0  (port_b_out[0])
    );
  end

endmodule
