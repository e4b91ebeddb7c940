`timescale 1ns / 1ps

package fbc_codec;

  // the chip's NUM_PREDICTORS; the bench cannot read it from the pins
  localparam int NUM_PREDICTORS = 2;
  localparam int PREDICTORS = 6;
  localparam int RAW_BYTES = 384;

  typedef bit [23:0] tile_t [128];
  typedef bit [7:0] slot_t [384];
  typedef int plane_t [4][32];

  // entry as the length table holds it, with the predictor above: [12:10] predictor, [9] raw, [8:0] length
  function automatic int entry(int predictor, bit raw, int length);
    return (predictor << 10) | (int'(raw) << 9) | length;
  endfunction

  function automatic int wrap(int value, int bits);
    int masked = value & ((1 << bits) - 1);
    return (masked >= (1 << (bits - 1))) ? masked - (1 << bits) : masked;
  endfunction

  // YCoCg-R
  function automatic void forward(bit [23:0] pixel, output int y, output int co, output int cg);
    int r = pixel[23:16];
    int g = pixel[15:8];
    int b = pixel[7:0];
    int t;
    co = r - b;
    t = b + (co >>> 1);
    cg = g - t;
    y = t + (cg >>> 1);
  endfunction

  function automatic bit [23:0] inverse(int y, int co, int cg);
    int t = y - (cg >>> 1);
    int g = cg + t;
    int b = t - (co >>> 1);
    int r = b + co;
    return {r[7:0], g[7:0], b[7:0]};
  endfunction

  typedef int planes_t [3][4][32];

  function automatic int predict(int left, int up, int up_left, int up_right, int predictor, int channel);
    int gradient;
    case (predictor)
      0: return left;
      1: return up;
      2: return (left + up) >>> 1;
      3: begin
        if (up_left >= ((left > up) ? left : up))
          return (left < up) ? left : up;
        if (up_left <= ((left < up) ? left : up))
          return (left > up) ? left : up;
        return left + up - up_left;
      end
      4: begin
        gradient = left + up - up_left;
        if (gradient > 255)
          return 255;
        return (gradient < ((channel == 0) ? 0 : -255)) ? ((channel == 0) ? 0 : -255) : gradient;
      end
      default: return (up + up_right) >>> 1;
    endcase
  endfunction

  // prediction of pixel (x, y) of one plane from the pixels already known
  function automatic int predict_at(const ref planes_t planes, input int channel, int x, int y, int predictor);
    int left = (x > 0) ? planes[channel][y][x - 1] : 0;
    int up = (y > 0) ? planes[channel][y - 1][x] : 0;
    int up_left = (x > 0 && y > 0) ? planes[channel][y - 1][x - 1] : 0;
    int up_right = (y > 0) ? planes[channel][y - 1][(x < 31) ? x + 1 : x] : 0;
    if (x == 0 && y == 0)
      return 0;
    if (y == 0)
      return left;
    if (x == 0)
      return up;
    return predict(left, up, up_left, up_right, predictor, channel);
  endfunction

  function automatic int channel_bits(int channel);
    return (channel == 0) ? 8 : 9;
  endfunction

  function automatic int width(int a, int b, int c, int d);
    int w = 0;
    if (a == 0 && b == 0 && c == 0 && d == 0)
      return 0;
    w = 1;
    while (!(a >= -(1 << (w - 1)) && a < (1 << (w - 1)) && b >= -(1 << (w - 1)) && b < (1 << (w - 1)) &&
             c >= -(1 << (w - 1)) && c < (1 << (w - 1)) && d >= -(1 << (w - 1)) && d < (1 << (w - 1))))
      w++;
    return w;
  endfunction

  function automatic void transform(tile_t tile, output planes_t planes); /*verilator no_inline_task*/
    for (int i = 0; i < 128; i++)
      forward(tile[i], planes[0][i / 32][i % 32], planes[1][i / 32][i % 32], planes[2][i / 32][i % 32]);
  endfunction

  // coded length in bits of one predictor, without the padding
  function automatic int coded_bits(planes_t planes, int predictor); /*verilator no_inline_task*/
    int residual [3][128];
    int bits = 3;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 128; i++)
        residual[c][i] = wrap(planes[c][i / 32][i % 32] - predict_at(planes, c, i % 32, i / 32, predictor),
                              channel_bits(c));
    for (int g = 0; g < 32; g++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < 3; c++)
        bits += 4 + 4 * width(residual[c][4 * g], residual[c][4 * g + 1], residual[c][4 * g + 2],
                              residual[c][4 * g + 3]);
    end
    return bits;
  endfunction

  function automatic int coded_bytes(tile_t tile, int predictor); /*verilator no_inline_task*/
    planes_t planes;
    transform(tile, planes);
    return (coded_bits(planes, predictor) + 7) / 8;
  endfunction

  // shortest predictor, ties to the lower index, raw at 384 bytes or more
  function automatic int choose(tile_t tile); /*verilator no_inline_task*/
    planes_t planes;
    int best = 0;
    int best_bytes = 1 << 30;
    transform(tile, planes);
    for (int p = 0; p < NUM_PREDICTORS; p++) begin
      int bytes = (coded_bits(planes, p) + 7) / 8;
      if (bytes < best_bytes) begin
        best = p;
        best_bytes = bytes;
      end
    end
    if (best_bytes >= RAW_BYTES)
      return entry(best, 1'b1, RAW_BYTES);
    return entry(best, 1'b0, best_bytes);
  endfunction

  function automatic void put_bits(ref slot_t data, ref int position, input int value, int count);
    for (int k = 0; k < count; k++) begin
      if (position < 8 * RAW_BYTES)
        data[position >> 3][position & 7] = value[k];
      position++;
    end
  endfunction

  // the code of one predictor, zero padded; returns its length in bytes
  function automatic int encode(tile_t tile, int predictor, output slot_t data); /*verilator no_inline_task*/
    planes_t planes;
    int residual [3][128];
    int position = 0;
    transform(tile, planes);
    for (int i = 0; i < RAW_BYTES; i++)
      data[i] = '0;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 128; i++)
        residual[c][i] = wrap(planes[c][i / 32][i % 32] - predict_at(planes, c, i % 32, i / 32, predictor),
                              channel_bits(c));
    put_bits(data, position, predictor, 3);
    for (int g = 0; g < 32; g++) begin
      int widths [3];
      /*verilator unroll_disable*/
      for (int c = 0; c < 3; c++) begin
        widths[c] = width(residual[c][4 * g], residual[c][4 * g + 1], residual[c][4 * g + 2], residual[c][4 * g + 3]);
        put_bits(data, position, widths[c], 4);
      end
      for (int i = 4 * g; i < 4 * g + 4; i++)
        for (int c = 0; c < 3; c++)
          put_bits(data, position, residual[c][i], widths[c]);
    end
    return (position + 7) / 8;
  endfunction

  function automatic int get_bits(const ref slot_t data, ref int position, input int count);
    int value = 0;
    for (int k = 0; k < count; k++) begin
      if (position < 8 * RAW_BYTES)
        value |= int'(data[position >> 3][position & 7]) << k;
      position++;
    end
    return value;
  endfunction

  // reference decoder; returns the bits read, or -1 for a stream that overruns the slot
  function automatic int decode(slot_t data, bit raw, output tile_t tile, output int predictor);
    /*verilator no_inline_task*/
    planes_t planes;
    int position = 0;
    predictor = -1;
    if (raw) begin
      for (int i = 0; i < 128; i++)
        tile[i] = {data[3 * i], data[3 * i + 1], data[3 * i + 2]};
      return 8 * RAW_BYTES;
    end
    predictor = get_bits(data, position, 3);
    for (int g = 0; g < 32; g++) begin
      int widths [3];
      /*verilator unroll_disable*/
      for (int c = 0; c < 3; c++)
        widths[c] = get_bits(data, position, 4);
      for (int i = 4 * g; i < 4 * g + 4; i++)
        for (int c = 0; c < 3; c++) begin
          int residual = (widths[c] == 0) ? 0 : wrap(get_bits(data, position, widths[c]), widths[c]);
          int value = predict_at(planes, c, i % 32, i / 32, predictor) + residual;
          planes[c][i / 32][i % 32] = (c == 0) ? (value & 255) : wrap(value, 9);
        end
    end
    for (int i = 0; i < 128; i++)
      tile[i] = inverse(planes[0][i / 32][i % 32], planes[1][i / 32][i % 32], planes[2][i / 32][i % 32]);
    return (position > 8 * RAW_BYTES) ? -1 : position;
  endfunction

endpackage
