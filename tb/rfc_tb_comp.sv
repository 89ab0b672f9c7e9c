// Compressor port driver

`timescale 1ns/1ps

module rfc_tb_comp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         div4_edge,
  input  logic         checks_on,
  output logic         comp_valid,
  input  logic         comp_ready,
  output logic [159:0] comp_data,
  output logic         comp_plane,
  output logic         comp_sof,
  output logic [2:0]   comp_fb
);

  import rfc_tb_sb_pkg::*;

  row_request_t current;
  int unsigned random_state = 32'h1B87_3593;
  int region_rows = 0;

  int fetch_tag = 8'h80;
  bit fetch_due = 0;
  fetch_request_t fetch_next;

  initial begin
    comp_valid = 0;
    comp_data = '0;
    comp_plane = 0;
    comp_sof = 0;
    comp_fb = '0;
    current = '{data: '0, plane: 0, sof: 0, fb: '0};
    fetch_next = '{x: 0, y: 0, width: 16, height: 16, plane: 0, fb: 0, tag: 0};
  end

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge clk) begin
    if (div4_edge) begin
      if (!rst_n) begin
        comp_valid <= 0;
      end else begin
        if (comp_valid) comp_valid_cycles++;

        // Fetch a finished region one DIV4 cycle after its last row, the earliest that must see it
        if (fetch_due) begin
          fetch_queue.push_front(fetch_next);
          fetch_due = 0;
        end

        // Row taken on this edge
        if (comp_valid && comp_ready) begin
          row_taken(current);
          comp_rows_taken++;
          if (fetch_on_complete && comp_row[current.plane] == 0) begin
            fetch_next = '{x: 16 * last_done_rx, y: 16 * last_done_ry, width: 16, height: 16,
                           plane: last_done_plane, fb: last_done_fb, tag: fetch_tag};
            fetch_tag = (fetch_tag + 1) & 8'hFF;
            fetch_due = 1;
          end
        end

        // Offer the next row, holding an offered one until taken
        if (!(comp_valid && !comp_ready)) begin
          if (comp_queue.size() > 0 && (random_word() % 100) >= comp_gap_pct) begin
            current = comp_queue.pop_front();
            comp_valid <= 1;
            comp_data <= current.data;
            comp_plane <= current.plane;
            comp_sof <= current.sof;
            comp_fb <= current.fb;
          end else begin
            comp_valid <= 0;
            comp_data <= {5{random_word()}};
            comp_plane <= random_word() % 2;
            comp_sof <= random_word() % 2;
            comp_fb <= 3'(random_word());
          end
        end
      end
    end
  end

endmodule
