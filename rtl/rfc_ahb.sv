// AHB-Lite slave

module rfc_ahb (
  input  logic        hclk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:2] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  typedef enum logic [2:0] {
    IDLE,
    WDATA,
    BUSY,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        acc_valid_q;
  logic        write_q;
  logic [11:2] addr_q;
  logic [27:0] wdata_q;
  logic        accepting;
  logic        take;
  logic        size_ok;
  logic        wdata_load;
  logic        clk_wdata;
  logic        hrdata_load;
  logic        clk_hrdata;

  // Address phase
  assign accepting = state_q == IDLE || state_q == ERROR_LAST;
  assign take = accepting && ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_ok = ahb_hsize == 3'b010;

  // Transfer state
  always_ff @(posedge hclk) begin
    if (rst) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      acc_valid_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE, ERROR_LAST: begin
          if (take && !size_ok) begin
            state_q <= ERROR_FIRST;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
          end else if (take && ahb_hwrite) begin
            state_q <= WDATA;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b0;
          end else if (take) begin
            state_q <= BUSY;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b0;
            acc_valid_q <= 1'b1;
          end else begin
            state_q <= IDLE;
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
          end
        end
        WDATA: begin
          state_q <= BUSY;
          acc_valid_q <= 1'b1;
        end
        BUSY: begin
          if (acc_done && acc_error) begin
            state_q <= ERROR_FIRST;
            hresp_q <= 1'b1;
            acc_valid_q <= 1'b0;
          end else if (acc_done) begin
            state_q <= IDLE;
            hreadyout_q <= 1'b1;
            acc_valid_q <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state_q <= ERROR_LAST;
          hreadyout_q <= 1'b1;
        end
        default: begin
          state_q <= IDLE;
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          acc_valid_q <= 1'b0;
        end
      endcase
    end
  end

  // Hold the access for the crossing
  // These registers have no reset, so that an access cut short by hrst_n still sees steady values on the CLK side.
  // The address and direction stay ungated because take follows ahb_hsel, ahb_hready and ahb_htrans directly.
  always_ff @(posedge hclk) begin
    if (take && !rst) begin
      addr_q <= ahb_haddr[11:2];
      write_q <= ahb_hwrite;
    end
  end

  // Keep write data bits 27 to 0, because no register takes more
  assign wdata_load = state_q == WDATA;

  rfc_icg u_gate_wdata (
    .clk     (hclk),
    .en      (wdata_load),
    .test_en (scan_en),
    .gclk    (clk_wdata)
  );

  always_ff @(posedge clk_wdata) begin
    wdata_q <= ahb_hwdata[27:0];
  end

  // Capture read data
  assign hrdata_load = state_q == BUSY && acc_done;

  rfc_icg u_gate_hrdata (
    .clk     (hclk),
    .en      (hrdata_load),
    .test_en (scan_en),
    .gclk    (clk_hrdata)
  );

  always_ff @(posedge clk_hrdata) begin
    hrdata_q <= acc_rdata;
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;
  assign acc_valid = acc_valid_q;
  assign acc_write = write_q;
  assign acc_addr = addr_q;
  assign acc_wdata = {4'd0, wdata_q};

endmodule
