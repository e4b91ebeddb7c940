`timescale 1ns / 1ps

package fbc_bands;

  import fbc_codec::*;

  localparam int LIBRARY_BANDS = 11;
  localparam int GRADIENT_BAND = 10;
  localparam int COMPRESSIBLE_BYTES = 96;

  // bands of tiles coded in exactly COMPRESSIBLE_BYTES, for the lane figures; they follow the library
  localparam int LANE_BANDS = 8;
  localparam int FIRST_LANE_BAND = LIBRARY_BANDS;
  localparam int MAX_BANDS = 4096;

  typedef enum int { LIBRARY, NOISE, FLAT, SMOOTH, MIXED, PLANE } kind_t;

  // tilted planes that left and up code in about 265 bytes and the gradient predictor in about 128:
  // step along y, then the red, green and blue slopes
  localparam int PLANE_SLOPES [6][4] = '{'{2, 2, 6, -6}, '{2, 5, 6, -3}, '{-2, 5, 6, -3}, '{1, 7, 6, -3},
                                          '{2, 6, 6, -4}, '{-2, -4, 6, 6}};

  bit [23:0] library_pixels [(LIBRARY_BANDS + LANE_BANDS) * 4096];
  bit [11:0] library_lengths [(LIBRARY_BANDS + LANE_BANDS) * 32 * PREDICTORS];

  kind_t kinds [MAX_BANDS];
  int unsigned seeds [MAX_BANDS];
  int tiles [MAX_BANDS][32];
  int count = 0;

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic bit [7:0] ramp(int slope, int position, int low, int high);
    return 8'((slope >= 0) ? slope * (position - low) : slope * (position - high));
  endfunction

  function automatic bit [23:0] pixel(int id, int x, int y);
    int unsigned seed = seeds[id];
    int unsigned noise = mix(seed ^ mix((y << 10) | x));
    case (kinds[id])
      LIBRARY: return library_pixels[seed * 4096 + y * 1024 + x];
      NOISE: return noise[23:0];
      FLAT: return seed[23:0];
      SMOOTH: begin
        bit [7:0] r = 8'(seed + x / 4 + y);
        bit [7:0] g = 8'((seed >> 8) + (x * 3) / 8 + noise[0]);
        bit [7:0] b = 8'((seed >> 16) + y * 9 + x / 16);
        return {r, g, b};
      end
      PLANE: begin
        int slopes [4] = PLANE_SLOPES[mix(seed + x / 32) % 6];
        int position = x % 32 + slopes[0] * y;
        int low = (slopes[0] < 0) ? 3 * slopes[0] : 0;
        int high = 31 + ((slopes[0] > 0) ? 3 * slopes[0] : 0);
        return {ramp(slopes[1], position, low, high), ramp(slopes[2], position, low, high),
                ramp(slopes[3], position, low, high)};
      end
      default: begin
        int unsigned choice = mix(seed + x / 32) % 4;
        if (choice == 0)
          return noise[23:0];
        if (choice == 1)
          return 24'(mix(seed + x / 32));
        if (choice == 2)
          return {8'(x * 2), 8'(y * 40), 8'(seed)};
        return noise[23:0] & 24'h0f0f0f | 24'(mix(seed + x / 32)) & 24'hf0f0f0;
      end
    endcase
  endfunction

  function automatic bit [23:0] tile_pixel(int id, int column, int index);
    return pixel(id, column * 32 + index % 32, index / 32);
  endfunction

  // a new band; its tiles' expected entries come from the codec
  function automatic int create(kind_t kind, int unsigned seed);
    int id = count % MAX_BANDS;
    tile_t tile;
    count++;
    kinds[id] = kind;
    seeds[id] = seed;
    for (int c = 0; c < 32; c++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 128; i++)
        tile[i] = tile_pixel(id, c, i);
      tiles[id][c] = choose(tile);
    end
    return id;
  endfunction

  // bands first to first + bands - 1 of the library; returns the number of codes whose length differs from
  // the reference model's
  function automatic int load(string pixel_file, string length_file, int first = 0, int bands = LIBRARY_BANDS);
    int differences = 0;
    tile_t tile;
    $readmemh(pixel_file, library_pixels, first * 4096, (first + bands) * 4096 - 1);
    $readmemh(length_file, library_lengths, first * 32 * PREDICTORS, (first + bands) * 32 * PREDICTORS - 1);
    for (int band = first; band < first + bands; band++) begin
      int id = create(LIBRARY, band);
      /*verilator unroll_disable*/
      for (int c = 0; c < 32; c++) begin
        for (int i = 0; i < 128; i++)
          tile[i] = tile_pixel(id, c, i);
        for (int p = 0; p < PREDICTORS; p++)
          if (coded_bytes(tile, p) != int'(library_lengths[(band * 32 + c) * PREDICTORS + p]))
            differences++;
      end
    end
    return differences;
  endfunction

  function automatic int longest_tile(int id);
    int longest = 0;
    for (int c = 0; c < 32; c++)
      if ((tiles[id][c] & 511) > longest)
        longest = tiles[id][c] & 511;
    return longest;
  endfunction

  function automatic int band_bytes(int id);
    int total = 0;
    for (int c = 0; c < 32; c++)
      total += tiles[id][c] & 511;
    return total;
  endfunction

  function automatic int raw_tiles(int id);
    int total = 0;
    for (int c = 0; c < 32; c++)
      total += tiles[id][c] >> 9 & 1;
    return total;
  endfunction

endpackage
