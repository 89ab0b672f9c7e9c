// Reference coder and fetch model

package rfc_tb_ref_pkg;

  // Units hold four rows in the raw layout, with sample i of row r at [10(16r+i) +: 10]
  typedef logic [639:0] unit_t;
  typedef logic [159:0] row_t;

  typedef struct packed {
    logic [9:0]   len;
    logic [639:0] bits;
  } code_t;

  // Register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_FLUSH = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_FB_WERR = 12'h014;
  localparam logic [11:0] REG_FRAME = 12'h018;
  localparam logic [11:0] REG_CHROMA_HDR = 12'h01C;
  localparam logic [11:0] REG_CHROMA_PAY = 12'h020;
  localparam logic [11:0] REG_HDR_STRIDE = 12'h02C;
  localparam logic [11:0] REG_HDR_BASE0 = 12'h040;
  localparam logic [11:0] REG_PAY_BASE0 = 12'h060;
  localparam logic [11:0] REG_CNT_REGIONS = 12'h080;
  localparam logic [11:0] REG_CNT_FETCHES = 12'h084;
  localparam logic [11:0] REG_CNT_HITS = 12'h088;
  localparam logic [11:0] REG_CNT_MISSES = 12'h08C;

  // Error register bits
  localparam int ERR_RERR = 0;
  localparam int ERR_WERR = 1;
  localparam int ERR_SYNC = 2;
  localparam int ERR_FLUSH_DONE = 3;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // Smallest two's-complement width of one residual, 0 for a zero
  function automatic int residual_width(input int value);
    int width;
    int magnitude;
    if (value == 0) return 0;
    magnitude = (value >= 0) ? value + 1 : -value;
    width = 0;
    while ((1 << width) < magnitude) width++;
    return width + 1;
  endfunction

  function automatic logic [9:0] unit_sample(input unit_t unit, input int row, input int index);
    return unit[10 * (16 * row + index) +: 10];
  endfunction

  // Code one unit, falling back to raw at 640 bits
  function automatic code_t code_unit(input unit_t unit);
    /*verilator no_inline_task*/
    code_t result;
    logic [767:0] stream;
    logic [175:0] row_bits;
    int position;
    int row_length;
    int sample [16];
    int above [16];
    int residual [16];
    int width [4];
    int prediction;

    stream = '0;
    position = 0;
    /*verilator unroll_disable*/
    for (int row = 0; row < 4; row++) begin
      for (int i = 0; i < 16; i++) begin
        sample[i] = unit_sample(unit, row, i);
        above[i] = (row == 0) ? 512 : unit_sample(unit, row - 1, i);
      end

      // Predict from the row above and the left neighbour
      for (int i = 0; i < 16; i++) begin
        prediction = (i == 0) ? above[0] : above[i] + sample[i-1] - above[i-1];
        residual[i] = (sample[i] - prediction) & 1023;
        if (residual[i] >= 512) residual[i] -= 1024;
      end

      // Emit the width codes, then the residual fields
      row_bits = '0;
      for (int g = 0; g < 4; g++) begin
        width[g] = 0;
        for (int k = 0; k < 4; k++) width[g] = max_int(width[g], residual_width(residual[4*g+k]));
        row_bits |= 176'(width[g]) << (4 * g);
      end
      row_length = 16;
      /*verilator unroll_disable*/
      for (int i = 0; i < 16; i++) begin
        row_bits |= 176'(residual[i] & ((1 << width[i/4]) - 1)) << row_length;
        row_length += width[i/4];
      end
      stream |= 768'(row_bits) << position;
      position += row_length;
    end

    if (position >= 640) begin
      result.len = 10'd640;
      result.bits = unit;
    end else begin
      result.len = 10'(position);
      result.bits = stream[639:0];
    end
    return result;
  endfunction

  function automatic int unit_beats(input int length);
    return (length + 127) / 128;
  endfunction

  function automatic logic [63:0] make_header(input logic [23:0] pointer, input int len0,
                                              input int len1, input int len2, input int len3);
    return {10'(len3), 10'(len2), 10'(len1), 10'(len0), pointer};
  endfunction

  function automatic int header_len(input logic [63:0] header, input int unit);
    return int'(header[24 + 10 * unit +: 10]);
  endfunction

  // Header and payload addresses
  function automatic logic [39:0] header_at(input logic [27:0] base, input int index);
    return ({base, 12'h000}) + 40'(8 * index);
  endfunction

  function automatic logic [39:0] header_address(input logic [27:0] base, input int plane,
                                                 input int chroma_hdr, input int pitch,
                                                 input int rx, input int ry);
    return header_at(base, plane * chroma_hdr + ry * pitch + rx);
  endfunction

  // Header row pitch in regions, where a stride at or below the width leaves the width
  function automatic int header_pitch(input int stride, input int width);
    return max_int(stride, width);
  endfunction

  function automatic logic [39:0] payload_address(input logic [27:0] base, input int beat);
    return ({base, 12'h000}) + 40'(16 * beat);
  endfunction

  // Plane sizes in samples
  function automatic int plane_width(input int frame_width);
    return 16 * frame_width;
  endfunction

  function automatic int plane_height(input int frame_height, input int plane);
    return (plane == 0) ? 16 * frame_height : 16 * ((frame_height + 1) / 2);
  endfunction

  function automatic int plane_region_rows(input int frame_height, input int plane);
    return (plane == 0) ? frame_height : (frame_height + 1) / 2;
  endfunction

  // Edge clamp, chroma keeping the column parity
  function automatic int clamp_column(input int column, input int plane, input int width);
    if (plane == 0) return min_int(max_int(column, 0), width - 1);
    if (column < 0) return column & 1;
    if (column > width - 1) return width - 2 + (column & 1);
    return column;
  endfunction

  function automatic int clamp_row(input int row, input int height);
    return min_int(max_int(row, 0), height - 1);
  endfunction

  // Sign-extend a 14-bit request coordinate
  function automatic int coordinate(input logic [13:0] value);
    return int'($signed(value));
  endfunction

endpackage
