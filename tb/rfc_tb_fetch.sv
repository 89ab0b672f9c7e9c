// Fetch port driver and response checker

`timescale 1ns/1ps

module rfc_tb_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         div2_edge,
  input  logic         checks_on,
  output logic         fetch_req_valid,
  input  logic         fetch_req_ready,
  output logic [13:0]  fetch_req_x,
  output logic [13:0]  fetch_req_y,
  output logic [4:0]   fetch_req_width,
  output logic [4:0]   fetch_req_height,
  output logic         fetch_req_plane,
  output logic [2:0]   fetch_req_fb,
  output logic [7:0]   fetch_req_tag,
  input  logic         fetch_rsp_valid,
  output logic         fetch_rsp_ready,
  input  logic [255:0] fetch_rsp_data,
  input  logic         fetch_rsp_last,
  input  logic [7:0]   fetch_rsp_tag,
  input  logic         fetch_rsp_error
);

  import rfc_tb_sb_pkg::*;

  fetch_request_t current;
  int unsigned random_state = 32'h6A09_E667;
  logic rsp_waiting = 0;
  logic [265:0] rsp_held = '0;
  bit first_beat = 1;

  initial begin
    fetch_req_valid = 0;
    fetch_req_x = '0;
    fetch_req_y = '0;
    fetch_req_width = 5'd1;
    fetch_req_height = 5'd1;
    fetch_req_plane = 0;
    fetch_req_fb = '0;
    fetch_req_tag = '0;
    fetch_rsp_ready = 0;
    current = '{x: 0, y: 0, width: 1, height: 1, plane: 0, fb: 0, tag: 0};
  end

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge clk) begin
    if (div2_edge) begin
      div2_count <= div2_count + 1;
      if (!rst_n) begin
        fetch_req_valid <= 0;
        fetch_rsp_ready <= 0;
        rsp_waiting <= 0;
        first_beat = 1;
      end else begin
        // Request taken on this edge, watched for its first AR when nothing else is in flight
        if (fetch_req_valid && fetch_req_ready) begin
          if (checks_on && fetch_expect.size() == 0 && !flush_open && clk_count - busy_cycle > 16) begin
            hit_watch = 1;
            hit_taken_cycle = clk_count;
            hit_fetch_id = fetch_next_id;
          end
          fetch_accepted(current);
        end

        // Response beat taken on this edge
        if (checks_on && rsp_waiting && (!fetch_rsp_valid ||
            rsp_held != {fetch_rsp_data, fetch_rsp_last, fetch_rsp_tag, fetch_rsp_error}))
          fail("fetch response changed before FETCH_RSP_READY");
        if (checks_on && fetch_rsp_valid && fetch_rsp_ready) begin
          if (first_beat) first_div2.push_back(div2_count);
          first_beat = beat_taken(fetch_rsp_data, fetch_rsp_last, fetch_rsp_tag, fetch_rsp_error);
        end
        rsp_waiting <= fetch_rsp_valid && !fetch_rsp_ready;
        rsp_held <= {fetch_rsp_data, fetch_rsp_last, fetch_rsp_tag, fetch_rsp_error};

        // Offer the next request, holding an offered one until taken
        if (!(fetch_req_valid && !fetch_req_ready)) begin
          if (fetch_queue.size() > 0 && (random_word() % 100) >= fetch_gap_pct) begin
            current = fetch_queue.pop_front();
            fetch_req_valid <= 1;
            fetch_req_x <= 14'(current.x);
            fetch_req_y <= 14'(current.y);
            fetch_req_width <= 5'(current.width);
            fetch_req_height <= 5'(current.height);
            fetch_req_plane <= current.plane;
            fetch_req_fb <= 3'(current.fb);
            fetch_req_tag <= 8'(current.tag);
          end else begin
            fetch_req_valid <= 0;
            fetch_req_x <= 14'(random_word());
            fetch_req_y <= 14'(random_word());
            fetch_req_width <= 5'(random_word());
            fetch_req_height <= 5'(random_word());
            fetch_req_plane <= random_word() % 2;
            fetch_req_fb <= 3'(random_word());
            fetch_req_tag <= 8'(random_word());
          end
        end
        fetch_rsp_ready <= (random_word() % 100) < rsp_ready_pct;
      end
    end
  end

endmodule
