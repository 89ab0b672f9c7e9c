// AHB-Lite master and checker

`timescale 1ns/1ps

module rfc_tb_ahb (
  input  logic        hclk,
  input  logic        checks_on,
  output logic        hrst_n,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  import rfc_tb_ref_pkg::*;
  import rfc_tb_sb_pkg::*;

  localparam int IDLE = 0;
  localparam int ADDRESS = 1;
  localparam int DATA = 2;

  int reset_count = 0;

  int state = IDLE;
  int cycle = 0;
  int low_cycles = 0;
  ahb_request_t request;
  logic error_first = 0;
  logic [31:0] wdata_next = '0;

  initial begin
    hrst_n = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    request = '{write: 0, addr: '0, data: '0, size: 3'b010, response: 2, check_data: 0, expected: '0, label: ""};
  end

  // Judge a finished transfer against what its request asked for
  function automatic void finish_transfer(input int resp, input logic [31:0] rdata);
    if ((request.response == 0 || request.response == 1) && resp != request.response)
      fail($sformatf("AHB %s of %h at %h: response %0d, expected %0d%s", request.write ? "write" : "read",
                     request.data, request.addr, resp, request.response, request.label == "" ? "" : {" (", request.label, ")"}));
    if (request.check_data && resp == 0 && rdata !== request.expected)
      fail($sformatf("%s reads %h, expected %h", request.label, rdata, request.expected));
    if (request.write && resp == 0) register_written(request.addr, request.data);
    if (!request.write && resp == 0 && request.addr == REG_FLUSH && !rdata[0]) flush_open = 0;
    if (irq_write_pending) begin
      irq_write_pending = 0;
      irq_event();
    end
    ahb_resp = resp;
    ahb_rdata = rdata;
    ahb_cycles = cycle;
    ahb_end_time = $realtime;
    ahb_done++;
  endfunction

  always @(posedge hclk) begin
    logic start;
    start = 0;

    if (!hrst_n) begin
      low_cycles++;
      if (checks_on && low_cycles > 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("HREADYOUT %b HRESP %b during hrst_n", ahb_hreadyout, ahb_hresp));
      ahb_htrans <= 2'b00;
      ahb_hsel <= 0;
      reset_count++;
      if (!hreset_hold && reset_count >= hreset_length) begin
        // Release on this edge and start any queued transfer in the same cycle
        hrst_n <= 1;
        hresets_done++;
        irq_event();
        start = 1;
      end
    end else begin
      low_cycles = 0;

      // Error responses take two cycles
      if (checks_on && state == DATA) begin
        if (error_first && !(ahb_hreadyout && ahb_hresp))
          fail($sformatf("ERROR response second cycle has HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
        if (ahb_hreadyout && ahb_hresp && !error_first) fail("ERROR response without its first cycle");
      end
      if (checks_on && state != DATA && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("HREADYOUT %b HRESP %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));

      case (state)
        ADDRESS: begin
          cycle++;
          if (ahb_hreadyout) begin
            ahb_htrans <= 2'b00;
            ahb_hsel <= 0;
            ahb_hwdata <= request.write ? request.data : 32'h0;
            state = DATA;
            error_first = 0;
          end
        end
        DATA: begin
          cycle++;
          if (ahb_hreadyout) begin
            finish_transfer(ahb_hresp ? 1 : 0, ahb_hrdata);
            ahb_hwdata <= wdata_next;
            state = IDLE;
          end else begin
            error_first = ahb_hresp;
            if (cycle > 4000) begin
              fail($sformatf("AHB transfer to %h took over 4000 cycles", request.addr));
              finish_transfer(3, 32'h0);
              state = IDLE;
            end
          end
        end
        default: ;
      endcase

      // Assert hrst_n on request, abandoning the transfer
      if (hreset_now || (hreset_at >= 0 && state != IDLE && cycle >= hreset_at)) begin
        hrst_n <= 0;
        hreset_now = 0;
        hreset_at = -1;
        reset_count = 0;
        irq_event();
        if (state != IDLE) finish_transfer(2, 32'h0);
        state = IDLE;
        ahb_htrans <= 2'b00;
        ahb_hsel <= 0;
      end else begin
        start = (state == IDLE);
      end
    end

    // Address phase of the next queued transfer
    if (start && ahb_queue.size() > 0) begin
      request = ahb_queue.pop_front();
      if (request.response < 0) request.response = ahb_expected_resp();

      // The interrupt may move before a write to ERROR or IRQ_EN completes
      if (request.write && (request.addr == REG_ERROR || request.addr == REG_IRQ_EN)) irq_write_pending = 1;
      ahb_hsel <= 1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= request.addr;
      ahb_hwrite <= request.write;
      ahb_hsize <= request.size;
      state = ADDRESS;
      cycle = 0;
      ahb_start_time = $realtime;
      ahb_started++;
      if (hreset_at == 0) begin
        // A reset in cycle 0 lands with the address phase
        hrst_n <= 0;
        hreset_at = -1;
        reset_count = 0;
        irq_event();
        finish_transfer(2, 32'h0);
        state = IDLE;
      end
    end else if (start) begin
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 12'(wdata_next);
    end
    wdata_next = {wdata_next[30:0], wdata_next[31] ^ wdata_next[21] ^ wdata_next[1] ^ wdata_next[0] ^ 1'b1};
  end

endmodule
