// ============================================================================
// mpe_tb_pkg.sv : reference model and tile generators for the testbench
// ============================================================================

`timescale 1ns/1ps

package mpe_tb_pkg;

  import mpe_pkg::*;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------
  // pi_clk runs 6 ps slow of twice the core period, so its phase against clk
  // sweeps a whole core cycle every 1,400 pixel cycles. A run may set a
  // longer period with +pi_period_ns.
  localparam real PI_DEFAULT_PERIOD = 17.246;
  localparam real PI_FASTEST_PERIOD = 17.24;
  localparam real PI_PHASE          = 3.217;

  // Slow camera of about 24.2 MHz. Its period is 4.79 core periods, no whole
  // multiple, so the clock crossings see every phase.
  localparam real PI_SLOW_PERIOD    = 41.3;

  localparam real SPI_HALF    = 50.0;
  localparam real SPI_GAP     = 100.0;
  localparam real TCK_HALF    = 50.0;
  localparam int  FULL_PASS   = 1040 * 16 / LANES;
  localparam int  TILE_CYCLES = 2 * 64 * 128;
  localparam int  BIST_MIN    = 3 * 10 * 512;
  localparam int  BIST_MAX    = 17000;

  // Asynchronous resets reach the chip this long after the bench sets them
  localparam real RESET_COPY_DELAY = 0.001;

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------
  localparam logic [31:0] IDCODE_VALUE = 32'h0000_4D51;

  // Rising edges of tap_tck held in Test-Logic-Reset after a reset release
  localparam int TAP_RELEASE_EDGES = 2;

  // --------------------------------------------------------------------------
  // Step encoding
  // --------------------------------------------------------------------------
  localparam int ERODE       = 0;
  localparam int DILATE      = 1;
  localparam int GRADIENT    = 2;
  localparam int RECONSTRUCT = 3;

  localparam bit SQUARE = 1'b0;
  localparam bit HEX    = 1'b1;

  localparam bit MARKER = 1'b0;
  localparam bit MASK   = 1'b1;

  function automatic logic [15:0] step(int op, bit element, bit from_mask = MASK, int limit = 0);
    logic [15:0] value;
    value        = 16'h0000;
    value[1:0]   = op[1:0];
    value[2]     = element;
    value[3]     = from_mask;
    value[15:8]  = limit[7:0];
    return value;
  endfunction

  function automatic logic [15:0] recon(bit element, int limit);
    return step(RECONSTRUCT, element, MARKER, limit);
  endfunction

  // --------------------------------------------------------------------------
  // Pseudo-random source
  // --------------------------------------------------------------------------
  // The bench draws its data from its own generator, because gate-level runs
  // reseed $urandom and the drop scenarios depend on the data.
  class prng;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h2545_F491 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Tile image
  // --------------------------------------------------------------------------
  class image;
    int       width;
    int       height;
    bit [7:0] px[];

    function new(int w, int h);
      width  = w;
      height = h;
      px     = new[w * h];
      foreach (px[i]) px[i] = 8'h00;
    endfunction

    function int get(int r, int c);
      return int'(px[r * width + c]);
    endfunction

    function void set(int r, int c, int value);
      px[r * width + c] = value[7:0];
    endfunction

    function bit inside_tile(int r, int c);
      return r >= 0 && r < height && c >= 0 && c < width;
    endfunction

    function image copy();
      image duplicate;
      duplicate    = new(width, height);
      duplicate.px = px;
      return duplicate;
    endfunction

    function bit same(image other);
      if (other.width != width || other.height != height) return 0;
      foreach (px[i]) if (px[i] != other.px[i]) return 0;
      return 1;
    endfunction

    function string first_difference(image other);
      foreach (px[i])
        if (px[i] != other.px[i])
          return $sformatf("pixel (%0d, %0d) is %02h, expected %02h", i / width, i % width,
                           px[i], other.px[i]);
      return "none";
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Program
  // --------------------------------------------------------------------------
  class tile_set;
    int          width;
    int          height;
    int          length;
    logic [15:0] steps[16];

    function new(int w, int h);
      width  = w;
      height = h;
      length = 0;
      foreach (steps[i]) steps[i] = 16'h0000;
    endfunction

    function void add(logic [15:0] value);
      steps[length] = value;
      length++;
    endfunction

    function string describe();
      string text;
      text = $sformatf("%0dx%0d [", width, height);
      for (int i = 0; i < length; i++) text = {text, $sformatf(" %04h", steps[i])};
      return {text, " ]"};
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  // Hexagonal element rows above and below: even rows take columns c-1 and c,
  // odd rows c and c+1.
  function automatic bit in_element(bit element, int r, int di, int dj);
    if (element == SQUARE || di == 0) return 1;
    if (r % 2 == 0) return dj <= 0;
    return dj >= 0;
  endfunction

  function automatic image neighborhood(image source, int op, bit element);
    image result;
    result = new(source.width, source.height);
    for (int r = 0; r < source.height; r++) begin
      for (int c = 0; c < source.width; c++) begin
        int low;
        int high;
        low  = 255;
        high = 0;
        for (int di = -1; di <= 1; di++) begin
          for (int dj = -1; dj <= 1; dj++) begin
            int value;
            if (!in_element(element, r, di, dj)) continue;
            if (!source.inside_tile(r + di, c + dj)) continue;
            value = source.get(r + di, c + dj);
            if (value < low) low = value;
            if (value > high) high = value;
          end
        end
        case (op)
          ERODE:   result.set(r, c, low);
          DILATE:  result.set(r, c, high);
          default: result.set(r, c, high - low);
        endcase
      end
    end
    return result;
  endfunction

  // One raster pass in place; returns 1 when a pixel changed
  function automatic bit reconstruct_pass(image marker, image mask, bit element, bit backward);
    bit changed;
    int count;
    int side;
    changed = 0;
    count   = marker.width * marker.height;
    side    = backward ? 1 : -1;
    for (int k = 0; k < count; k++) begin
      int index;
      int r;
      int c;
      int grown;
      int limited;
      index = backward ? count - 1 - k : k;
      r     = index / marker.width;
      c     = index % marker.width;
      grown = marker.get(r, c);
      if (marker.inside_tile(r, c + side) && marker.get(r, c + side) > grown)
        grown = marker.get(r, c + side);
      for (int dj = -1; dj <= 1; dj++) begin
        if (!in_element(element, r, side, dj)) continue;
        if (!marker.inside_tile(r + side, c + dj)) continue;
        if (marker.get(r + side, c + dj) > grown) grown = marker.get(r + side, c + dj);
      end
      limited = (mask.get(r, c) < grown) ? mask.get(r, c) : grown;
      if (limited != marker.get(r, c)) begin
        changed = 1;
        marker.set(r, c, limited);
      end
    end
    return changed;
  endfunction

  // Passes alternate from forward; the step stops after an unchanged pass
  // once both directions have run, or at its limit.
  function automatic int reconstruct_step(image marker, image mask, bit element, int limit,
                                          output bit limit_hit);
    int passes;
    bit changed;
    passes    = 0;
    limit_hit = 0;
    forever begin
      changed = reconstruct_pass(marker, mask, element, passes % 2 == 1);
      passes++;
      if (!changed && passes >= 2) break;
      if (passes >= limit) begin
        limit_hit = changed;
        break;
      end
    end
    return passes;
  endfunction

  class model_result;
    image result;
    int   passes;
    bit   limit_hit;
    int   longest_pass_words;
  endclass

  function automatic model_result run_program(image mask, tile_set setup);
    model_result outcome;
    image        marker;
    outcome        = new();
    marker         = new(mask.width, mask.height);
    outcome.passes = 0;
    for (int i = 0; i < setup.length; i++) begin
      logic [15:0] value;
      int          op;
      bit          element;
      bit          from_mask;
      int          limit;
      value     = setup.steps[i];
      op        = int'(value[1:0]);
      element   = value[2];
      from_mask = value[3];
      limit     = int'(value[15:8]);
      if (op == RECONSTRUCT) begin
        bit hit;
        outcome.passes += reconstruct_step(marker, mask, element, limit, hit);
        outcome.limit_hit |= hit;
      end else begin
        marker = neighborhood(from_mask ? mask : marker, op, element);
        outcome.passes++;
      end
    end
    outcome.result             = marker;
    outcome.longest_pass_words = mask.height * ((mask.width + LANES - 1) / LANES);
    return outcome;
  endfunction

  // Core cycles of one pass over a tile of H rows of n = ceil(W / 16) words
  function automatic int pass_time(int width, int height, bit reconstruction);
    int n;
    n = (width + 15) / 16;
    if (reconstruction) begin
      case (n)
        1:       return 3 * height + 7;
        2:       return 3 * height + 8;
        3:       return 3 * height + 9;
        4:       return 4 * height + 12;
        5:       return 5 * height + 15;
        default: return (height + 1) * n;
      endcase
    end
    case (n)
      1:       return height + 9;
      2:       return 2 * height + 10;
      3:       return 3 * height + 15;
      4:       return 4 * height + 12;
      5:       return 5 * height + 13;
      default: return (height + 1) * n + 8;
    endcase
  endfunction

  // Lower bound of a program of single-pass steps: first read 4 cycles
  // after the start, 3 idle cycles between passes
  function automatic int program_time(int width, int height, int passes);
    return 4 + passes * pass_time(width, height, 1'b0) + 3 * (passes - 1);
  endfunction

  // --------------------------------------------------------------------------
  // Camera beats and expected results
  // --------------------------------------------------------------------------
  typedef struct {
    bit        valid;
    bit        sot;
    bit        eol;
    bit [15:0] data;
    int        tile;
    bit        first;
    bit        last;
  } beat_t;

  localparam int FAULT_NONE        = 0;
  localparam int FAULT_EARLY_EOL   = 1;
  localparam int FAULT_MISSING_EOL = 2;
  localparam int FAULT_LATE_EOL    = 3;

  class expected_result;
    int    tile;
    string name;
    image  result;
    image  alternate;
    int    passes;
  endclass

  function automatic bit set_is_valid(tile_set setup);
    if (setup.width < 16 || setup.width > 128) return 0;
    if (setup.height < 1 || setup.height > 128) return 0;
    if (setup.length < 1 || setup.length > 16) return 0;
    if (setup.steps[0][1:0] == 2'd3 || !setup.steps[0][3]) return 0;
    for (int i = 0; i < setup.length; i++)
      if (setup.steps[i][1:0] == 2'd3 && setup.steps[i][15:8] == 8'd0) return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Tile generators
  // --------------------------------------------------------------------------
  function automatic int clamp(int value);
    if (value < 0) return 0;
    if (value > 255) return 255;
    return value;
  endfunction

  function automatic image noise_image(prng source, int w, int h, int low = 0, int high = 255);
    image tile;
    tile = new(w, h);
    foreach (tile.px[i]) tile.px[i] = 8'(source.range(low, high));
    return tile;
  endfunction

  // Shaded background, a few bright or dark discs and some noise
  function automatic image natural_image(prng source, int w, int h);
    image tile;
    int   centre_r[5];
    int   centre_c[5];
    int   radius[5];
    int   level[5];
    tile = new(w, h);
    for (int k = 0; k < 5; k++) begin
      centre_r[k] = source.range(0, h - 1);
      centre_c[k] = source.range(0, w - 1);
      radius[k]   = source.range(2, 12);
      level[k]    = source.range(0, 255);
    end
    for (int r = 0; r < h; r++) begin
      for (int c = 0; c < w; c++) begin
        int value;
        value = 60 + (r * 80) / h + (c * 50) / w;
        for (int k = 0; k < 5; k++) begin
          int dr;
          int dc;
          dr = r - centre_r[k];
          dc = c - centre_c[k];
          if (dr * dr + dc * dc <= radius[k] * radius[k]) value = level[k];
        end
        tile.set(r, c, clamp(value + source.range(-10, 10)));
      end
    end
    return tile;
  endfunction

  // Binary rectangles of 255 on 0
  function automatic image binary_image(prng source, int w, int h, int shapes = 6);
    image tile;
    tile = new(w, h);
    for (int k = 0; k < shapes; k++) begin
      int top;
      int left;
      int tall;
      int wide;
      top  = source.range(0, h - 1);
      left = source.range(0, w - 1);
      tall = source.range(1, 9);
      wide = source.range(1, 14);
      for (int r = top; r < top + tall && r < h; r++)
        for (int c = left; c < left + wide && c < w; c++)
          tile.set(r, c, 255);
    end
    return tile;
  endfunction

  function automatic image ramp_image(int w, int h);
    image tile;
    tile = new(w, h);
    for (int r = 0; r < h; r++)
      for (int c = 0; c < w; c++)
        tile.set(r, c, clamp(r + c));
    return tile;
  endfunction

  // Corridors on even rows joined alternately at the right and left ends,
  // with a bright block at the top left as the seed. Growth along it needs
  // about one pass per corridor, so reconstruction runs many passes.
  function automatic image serpentine_image(prng source, int w, int h);
    image tile;
    tile = new(w, h);
    for (int r = 0; r < h; r++) begin
      for (int c = 0; c < w; c++) begin
        if (r % 2 == 0) tile.set(r, c, source.range(120, 240));
        else tile.set(r, c, source.range(0, 24));
      end
      if (r % 4 == 1) tile.set(r, w - 1, source.range(120, 240));
      if (r % 4 == 3) tile.set(r, 0, source.range(120, 240));
    end
    for (int r = 0; r < 3 && r < h; r++)
      for (int c = 0; c < 3; c++)
        tile.set(r, c, 250);
    return tile;
  endfunction

endpackage
