// Return buffer

module rfc_rbuf #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [1:0]              phase,

  input  logic                    rb_wr_en,
  input  logic [6:0]              rb_wr_entry,
  input  logic                    rb_wr_half,
  input  logic [127:0]            rb_wr_data,

  input  logic [LANES-1:0]        rd_en,
  input  logic [LANES-1:0]        rd_wait,
  input  logic [LANES-1:0][6:0]   rd_entry,
  output logic [LANES-1:0]        rd_grant,
  output logic [LANES-1:0][255:0] rd_data
);

  logic         read_en;
  logic [6:0]   read_entry;
  logic         held_read;
  logic [255:0] macro_data;
  logic         hold_en_q;
  logic         hold_load;
  logic         clk_hold;
  logic [255:0] hold_data_q;

  // Select the lane that reads in this cycle
  // The held slot's address is sampled on the DIV2 edge, so its data leaves the macros in the
  // first CLK cycle of the DIV2 cycle and is held until the next DIV2 edge. The direct slot's
  // address is sampled mid-cycle, so the lane captures its data from the macros.
  if (LANES == 1) begin : g_select_one
    assign read_en = phase[0] && rd_en[0];
    assign read_entry = rd_entry[0];
    assign held_read = rd_en[0];
    assign rd_grant = '1;
  end else if (LANES == 2) begin : g_select_two
    assign read_en = phase[0] ? rd_en[0] : rd_en[1];
    assign read_entry = phase[0] ? rd_entry[0] : rd_entry[1];
    assign held_read = rd_en[0];
    assign rd_grant = '1;
  end else begin : g_select_three
    logic [2:0] refuse;
    logic [2:0] grant;
    logic [2:0] grant_held;
    logic [2:0] grant_direct;
    logic [6:0] held_entry;
    logic [6:0] direct_entry;
    logic       direct_en_q;
    logic [6:0] direct_entry_q;
    logic [2:0] direct_lane_q;

    // Grant both slots to the lanes that request
    // With three requests the newest one is refused, lane 2 before lane 1 before lane 0. A
    // refused lane keeps its request and is marked as waiting, so it wins in the next cycle.
    always_comb begin
      refuse = 3'b000;
      if (&rd_en) begin
        if (!rd_wait[2]) begin
          refuse = 3'b100;
        end else if (!rd_wait[1]) begin
          refuse = 3'b010;
        end else begin
          refuse = 3'b001;
        end
      end
    end

    assign grant = rd_en & ~refuse;
    assign grant_held = grant & (~grant + 3'd1);
    assign grant_direct = grant & ~grant_held;
    assign rd_grant = grant;

    always_comb begin
      held_entry = '0;
      direct_entry = '0;
      for (int lane = 0; lane < 3; lane++) begin
        held_entry |= grant_held[lane] ? rd_entry[lane] : 7'd0;
        direct_entry |= grant_direct[lane] ? rd_entry[lane] : 7'd0;
      end
    end

    // Delay the direct read to the next DIV2 cycle
    // Its data then reaches the lane at the same DIV2 edge as the held read of the same grant,
    // so every lane sees one latency whichever slot it gets.
    always_ff @(posedge clk) begin
      if (rst) begin
        direct_en_q <= 1'b0;
      end else if (phase[0]) begin
        direct_en_q <= |grant_direct;
      end
    end

    always_ff @(posedge clk) begin
      if (phase[0]) begin
        direct_entry_q <= direct_entry;
        direct_lane_q <= grant_direct;
      end
    end

    assign read_en = phase[0] ? |grant_held : direct_en_q;
    assign read_entry = phase[0] ? held_entry : direct_entry_q;
    assign held_read = |rd_en;

    // Route each lane the slot that it was granted
    for (genvar lane = 0; lane < 3; lane++) begin : g_route
      assign rd_data[lane] = direct_lane_q[lane] ? macro_data : hold_data_q;
    end
  end

  // Quarter q of an entry in macro q
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    rfc_rf_128x64 u_rf (
      .wclk    (clk),
      .we      (rb_wr_en && rb_wr_half == (quarter >= 2)),
      .waddr   (rb_wr_entry),
      .wdata   (rb_wr_data[64 * (quarter % 2) +: 64]),
      .rclk    (clk),
      .re      (read_en),
      .raddr   (read_entry),
      .test_en (scan_en),
      .rdata   (macro_data[64 * quarter +: 64])
    );
  end

  // Hold the held slot's data for its DIV2 edge
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_en_q <= 1'b0;
    end else begin
      hold_en_q <= phase[0] && held_read;
    end
  end

  assign hold_load = hold_en_q;

  rfc_icg u_gate_hold (
    .clk     (clk),
    .en      (hold_load),
    .test_en (scan_en),
    .gclk    (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold_data_q <= macro_data;
  end

  // Route data to the lanes with a slot of their own
  if (LANES < 3) begin : g_route_fixed
    assign rd_data[0] = hold_data_q;

    for (genvar lane = 1; lane < LANES; lane++) begin : g_direct
      assign rd_data[lane] = macro_data;
    end
  end

endmodule
