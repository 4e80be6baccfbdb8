// Self-checking testbench of the compositing tile against the reference model.
module me_tile_tb;
  import me_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int KEYERS   = 4;                     // 3 or 4, as the tile's own
  localparam int LATENCY = TILE_LATENCY;
  localparam int DEPTH   = 16;                    // history of driven pixels
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int REPORT_LIMIT = 20;

  typedef logic [KEYERS*10-1:0] keys_t;
  typedef logic [KEYERS*4-1:0]  priorities_t;
  typedef logic [KEYERS-1:0]    enables_t;

  typedef struct packed {
    logic [KEYERS*10-1:0] y;
    logic [KEYERS*10-1:0] cb;
    logic [KEYERS*10-1:0] cr;
    logic [KEYERS*10-1:0] alpha;
    logic [KEYERS*4-1:0]  priority_value;
    logic [KEYERS-1:0]    enable;
    logic [9:0]           bg_y;
    logic [9:0]           bg_cb;
    logic [9:0]           bg_cr;
  } pixel_t;

  // CLOCK AND PORTS
  real period_ns = 0.842;
  logic pix_clk = 1'b0;

  logic [KEYERS*10-1:0] key_y = '0;
  logic [KEYERS*10-1:0] key_cb = '0;
  logic [KEYERS*10-1:0] key_cr = '0;
  logic [KEYERS*10-1:0] key_alpha = '0;
  logic [KEYERS*4-1:0]  key_priority = '0;
  logic [KEYERS-1:0]    key_enable = '0;
  logic [9:0]           bg_y = 10'd64;
  logic [9:0]           bg_cb = 10'd512;
  logic [9:0]           bg_cr = 10'd512;
  logic [11:0]          mix_y;
  logic [11:0]          mix_cb;
  logic [11:0]          mix_cr;
  logic                 scan_en = 1'b0;
  logic [3:0]           scan_in = 4'b0;
  logic [3:0]           scan_out;

  me_tile dut (
    .pix_clk      (pix_clk),
    .key_y        (key_y),
    .key_cb       (key_cb),
    .key_cr       (key_cr),
    .key_alpha    (key_alpha),
    .key_priority (key_priority),
    .key_enable   (key_enable),
    .bg_y         (bg_y),
    .bg_cb        (bg_cb),
    .bg_cr        (bg_cr),
    .mix_y        (mix_y),
    .mix_cb       (mix_cb),
    .mix_cr       (mix_cr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.842;
    forever #(period_ns / 2.0) pix_clk = ~pix_clk;
  end

  initial begin : watchdog
    real limit_ns;
    if ($value$plusargs("period_ns=%f", limit_ns) == 0)
      limit_ns = 0.842;
    limit_ns = limit_ns * WATCHDOG_CYCLES;
    #(limit_ns);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "watchdog");
  end

  // RANDOM NUMBERS
  // Own xorshift generator, so that every simulator draws the same stimulus
  // from a seed and a gate-level reseed of $urandom changes nothing.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void seed_random(input int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    if (random_state == 0)
      random_state = 1;
    repeat (8) void'(random_word());
  endfunction

  // STIMULUS VALUES
  function automatic logic [9:0] random_code();
    return 10'(random_word());
  endfunction

  function automatic logic [9:0] extreme_code();
    int draw;
    draw = random_range(0, 10);
    case (draw)
      0:       return 10'd0;
      1:       return 10'd1;
      2:       return 10'd63;
      3:       return 10'd64;
      4:       return 10'd65;
      5:       return 10'd511;
      6:       return 10'd512;
      7:       return 10'd513;
      8:       return 10'd1019;
      9:       return 10'd1022;
      default: return 10'd1023;
    endcase
  endfunction

  // Opaque, transparent, the alpha expansion's step at 512, and partial values.
  function automatic logic [9:0] mixed_alpha();
    int draw;
    draw = random_range(0, 99);
    if (draw < 30)
      return 10'd1023;
    if (draw < 55)
      return 10'd0;
    if (draw < 65) begin
      draw = random_range(0, 3);
      case (draw)
        0:       return 10'd1;
        1:       return 10'd511;
        2:       return 10'd512;
        default: return 10'd1022;
      endcase
    end
    return random_code();
  endfunction

  // Shaped code: the offset from black scaled by the pixel's alpha.
  function automatic logic [9:0] shaped(input int black, input int fill, input logic [9:0] alpha);
    return 10'(black + ((fill - black) * expand_alpha(alpha)) / ALPHA_ONE);
  endfunction

  // One draw a statement: the order of calls inside an expression is not
  // fixed, and simulators differ.
  function automatic logic [KEYERS*10-1:0] random_keys();
    logic [KEYERS*10-1:0] bits;
    for (int k = 0; k < KEYERS; k++)
      bits[10*k +: 10] = random_code();
    return bits;
  endfunction

  function automatic logic [9:0] mostly_extreme();
    if (chance(75))
      return extreme_code();
    return random_code();
  endfunction

  function automatic pixel_t uniform_pixel(input int enable_percent);
    pixel_t pixel;
    pixel.y = random_keys();
    pixel.cb = random_keys();
    pixel.cr = random_keys();
    pixel.alpha = random_keys();
    pixel.priority_value = priorities_t'(random_word());
    for (int k = 0; k < KEYERS; k++)
      pixel.enable[k] = chance(enable_percent);
    pixel.bg_y = random_code();
    pixel.bg_cb = random_code();
    pixel.bg_cr = random_code();
    return pixel;
  endfunction

  // Shaped keys with mixed alphas over a random background.
  function automatic pixel_t shaped_pixel(input int enable_percent);
    pixel_t pixel;
    logic [9:0] alpha;
    pixel = uniform_pixel(enable_percent);
    for (int k = 0; k < KEYERS; k++) begin
      alpha = mixed_alpha();
      pixel.alpha[10*k +: 10] = alpha;
      pixel.y[10*k +: 10] = shaped(LUMA_BLACK, random_range(0, 1023), alpha);
      pixel.cb[10*k +: 10] = shaped(CHROMA_ZERO, random_range(0, 1023), alpha);
      pixel.cr[10*k +: 10] = shaped(CHROMA_ZERO, random_range(0, 1023), alpha);
    end
    return pixel;
  endfunction

  function automatic pixel_t extreme_pixel(input int enable_percent);
    pixel_t pixel;
    pixel = uniform_pixel(enable_percent);
    for (int k = 0; k < KEYERS; k++) begin
      pixel.y[10*k +: 10] = mostly_extreme();
      pixel.cb[10*k +: 10] = mostly_extreme();
      pixel.cr[10*k +: 10] = mostly_extreme();
      pixel.alpha[10*k +: 10] = mostly_extreme();
      pixel.priority_value[4*k +: 4] = 4'(random_word());
      if (chance(50))
        pixel.priority_value[4*k +: 4] = chance(50) ? 4'd0 : 4'd15;
    end
    pixel.bg_y = mostly_extreme();
    pixel.bg_cb = mostly_extreme();
    pixel.bg_cr = mostly_extreme();
    return pixel;
  endfunction

  // A choice between two draws goes through a return, because a simulator
  // may evaluate both arms of a wide conditional and so draw twice.
  function automatic pixel_t shaped_or_uniform(input bit shaped_one);
    if (shaped_one)
      return shaped_pixel(100);
    return uniform_pixel(100);
  endfunction

  function automatic logic [9:0] end_code(input bit high);
    if (high)
      return 10'(random_range(992, 1023));
    return 10'(random_range(0, 31));
  endfunction

  // Every key pushed the same way in each component, mostly transparent, over
  // a background at either end: the sums run past the bounds of the tree.
  function automatic pixel_t polarized_pixel(input int enable_percent);
    pixel_t pixel;
    bit y_high;
    bit cb_high;
    bit cr_high;
    pixel = uniform_pixel(enable_percent);
    y_high = chance(50);
    cb_high = chance(50);
    cr_high = chance(50);
    for (int k = 0; k < KEYERS; k++) begin
      pixel.y[10*k +: 10] = end_code(y_high);
      pixel.cb[10*k +: 10] = end_code(cb_high);
      pixel.cr[10*k +: 10] = end_code(cr_high);
      if (chance(80))
        pixel.alpha[10*k +: 10] = 10'(random_range(0, 12));
    end
    pixel.bg_y = end_code(chance(50));
    pixel.bg_cb = end_code(chance(50));
    pixel.bg_cr = end_code(chance(50));
    return pixel;
  endfunction

  function automatic pixel_t mixed_pixel(input int enable_percent);
    if (chance(50))
      return extreme_pixel(enable_percent);
    return uniform_pixel(enable_percent);
  endfunction

  function automatic pixel_t varied_pixel(input int enable_percent);
    if (chance(50))
      return shaped_pixel(enable_percent);
    return uniform_pixel(enable_percent);
  endfunction

  function automatic pixel_t transparent_key(input pixel_t pixel, input int k);
    pixel.y[10*k +: 10] = 10'(LUMA_BLACK);
    pixel.cb[10*k +: 10] = 10'(CHROMA_ZERO);
    pixel.cr[10*k +: 10] = 10'(CHROMA_ZERO);
    pixel.alpha[10*k +: 10] = 10'd0;
    return pixel;
  endfunction

  // Priorities that give key k rank `slot` among enabled keys, with the
  // others in a random order.
  function automatic pixel_t place_key(input pixel_t pixel, input int k, input int slot);
    int order [KEYERS];
    int others;
    int swap_index;
    int held;
    others = 0;
    for (int j = 0; j < KEYERS; j++)
      if (j != k) begin
        order[others] = j;
        others++;
      end
    for (int i = KEYERS - 2; i > 0; i--) begin
      swap_index = random_range(0, i);
      held = order[i];
      order[i] = order[swap_index];
      order[swap_index] = held;
    end
    for (int i = KEYERS - 1; i > slot; i--)
      order[i] = order[i - 1];
    order[slot] = k;
    for (int s = 0; s < KEYERS; s++)
      pixel.priority_value[4*order[s] +: 4] = 4'(15 - 4 * s - random_range(0, 2));
    pixel.enable = '1;
    return pixel;
  endfunction

  // DRIVING AND CHECKING
  string test_name = "workload";
  int seed = 1;
  int driven = 0;                                 // pixels driven so far
  int checked = 0;
  int mismatches = 0;
  int model_errors = 0;
  logic [35:0] signature = '0;                    // folds every expected result
  logic [35:0] expected [DEPTH];
  pixel_t history [DEPTH];
  bit measure_latency = 1'b0;
  bit latency_match [DEPTH];

  function automatic logic [35:0] model_pixel(input pixel_t pixel);
    return tile_pixel(KEYERS, pixel.y, pixel.cb, pixel.cr, pixel.alpha, pixel.priority_value, pixel.enable,
                      pixel.bg_y, pixel.bg_cb, pixel.bg_cr);
  endfunction

  function automatic void drive(input pixel_t pixel);
    key_y = pixel.y;
    key_cb = pixel.cb;
    key_cr = pixel.cr;
    key_alpha = pixel.alpha;
    key_priority = pixel.priority_value;
    key_enable = pixel.enable;
    bg_y = pixel.bg_y;
    bg_cb = pixel.bg_cb;
    bg_cr = pixel.bg_cr;
  endfunction

  // Called at the falling edge, before the next pixel is driven. The output
  // then holds the result of the pixel driven LATENCY falling edges earlier.
  function automatic void check_outputs();
    logic [35:0] actual;
    logic [35:0] wanted;
    pixel_t source;
    actual = {mix_y, mix_cb, mix_cr};
    if (measure_latency && driven >= 2 * DEPTH)
      for (int lag = 1; lag < DEPTH; lag++)
        if (actual !== expected[(driven - lag) % DEPTH])
          latency_match[lag] = 1'b0;
    if (driven < LATENCY)
      return;
    wanted = expected[(driven - LATENCY) % DEPTH];
    source = history[(driven - LATENCY) % DEPTH];
    checked++;
    if (actual !== wanted) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT) begin
        $display("MISMATCH %s cycle %0d (pixel %0d): mix_y %h cb %h cr %h, model %h %h %h", test_name,
                 driven, driven - LATENCY, actual[35:24], actual[23:12], actual[11:0], wanted[35:24],
                 wanted[23:12], wanted[11:0]);
        $display("  pixel: y %h cb %h cr %h alpha %h priority %h enable %b bg %h %h %h", source.y, source.cb,
                 source.cr, source.alpha, source.priority_value, source.enable, source.bg_y, source.bg_cb,
                 source.bg_cr);
      end
    end
  endfunction

  task automatic step(input pixel_t pixel);
    @(negedge pix_clk);
    check_outputs();
    drive(pixel);
    expected[driven % DEPTH] = model_pixel(pixel);
    signature = {signature[34:0], signature[35]} ^ expected[driven % DEPTH];
    history[driven % DEPTH] = pixel;
    driven++;
  endtask

  // A directed pixel whose result is known without the model: the model is
  // held to it as well as the design.
  task automatic step_known(input pixel_t pixel, input logic [35:0] known, input string what);
    if (model_pixel(pixel) !== known) begin
      model_errors++;
      $display("MODEL %s: model %h, expected %h", what, model_pixel(pixel), known);
    end
    step(pixel);
  endtask

  // VARIANT TREE
  // The tree again, with one rounding offset or one saturation of one node
  // changed. A vector whose result differs from the model's makes that
  // node's rounding or saturation visible at the ports.
  localparam int KIND_NONE       = 0;
  localparam int KIND_HIGH_WRAP  = 1;             // no upper bound, the sum wraps
  localparam int KIND_LOW_WRAP   = 2;
  localparam int KIND_HIGH_VALUE = 3;             // saturated value moved inward
  localparam int KIND_LOW_VALUE  = 4;
  localparam int KIND_ROUND      = 5;             // rounding offset moved by variant_delta
  localparam int VALUE_STEP      = 64;
  localparam int NODES = 5;                       // level 1 front, level 1 back, level 2, level 3, output
  localparam int COMPONENTS = 4;                  // y, cb, cr, alpha

  int variant_node = -1;
  int variant_component = -1;
  int variant_kind = KIND_NONE;
  int variant_delta = 0;

  // Left by the last unchanged pass, so that a variant is tried only where it
  // can differ.
  logic [35:0] traced = '0;
  int node_remainder [NODES][COMPONENTS];         // rounded sum modulo 1024
  int node_excess [NODES][COMPONENTS];            // +1 above the bound, -1 below

  function automatic int wrap(input int value, input int bits);
    int span;
    span = 1 << bits;
    value = value & (span - 1);
    if (bits == 13 && value >= span / 2)
      value = value - span;
    return value;
  endfunction

  function automatic int variant_sum(input int node, input int component, input int front_value, input int transmit,
                                     input int back_value);
    bit selected;
    int offset;
    int sum;
    selected = node == variant_node && component == variant_component;
    offset = (selected && variant_kind == KIND_ROUND) ? 512 + variant_delta : 512;
    sum = front_value + ((transmit * back_value + offset) >>> 10);
    if (variant_node < 0) begin
      node_remainder[node][component] = (transmit * back_value + offset) & 1023;
      node_excess[node][component] = sum > COMPONENT_MAX ? 1 : sum < COMPONENT_MIN ? -1 : 0;
    end
    if (component == 3)
      return clamp(sum, 0, ALPHA_ONE);
    if (selected && sum > COMPONENT_MAX && variant_kind == KIND_HIGH_WRAP)
      return wrap(sum, 13);
    if (selected && sum < COMPONENT_MIN && variant_kind == KIND_LOW_WRAP)
      return wrap(sum, 13);
    if (selected && sum > COMPONENT_MAX && variant_kind == KIND_HIGH_VALUE)
      return COMPONENT_MAX - VALUE_STEP;
    if (selected && sum < COMPONENT_MIN && variant_kind == KIND_LOW_VALUE)
      return COMPONENT_MIN + VALUE_STEP;
    return sat13(sum);
  endfunction

  function automatic layer_t variant_over(input int node, input layer_t front, input layer_t back);
    layer_t result;
    int transmit;
    transmit = ALPHA_ONE - front.alpha;
    result.y = variant_sum(node, 0, front.y, transmit, back.y);
    result.cb = variant_sum(node, 1, front.cb, transmit, back.cb);
    result.cr = variant_sum(node, 2, front.cr, transmit, back.cr);
    result.alpha = variant_sum(node, 3, front.alpha, transmit, back.alpha);
    return result;
  endfunction

  function automatic logic [11:0] variant_code(input int component, input int value, input int offset);
    bit selected;
    int code;
    selected = variant_node == 4 && variant_component == component;
    code = value + offset;
    if (variant_node < 0)
      node_excess[4][component] = code > CODE_MAX ? 1 : code < 0 ? -1 : 0;
    if (selected && code > CODE_MAX && variant_kind == KIND_HIGH_WRAP)
      return 12'(code);
    if (selected && code < 0 && variant_kind == KIND_LOW_WRAP)
      return 12'(code);
    if (selected && code > CODE_MAX && variant_kind == KIND_HIGH_VALUE)
      return 12'(CODE_MAX - VALUE_STEP);
    if (selected && code < 0 && variant_kind == KIND_LOW_VALUE)
      return 12'(VALUE_STEP);
    return 12'(clamp(code, 0, CODE_MAX));
  endfunction

  function automatic logic [35:0] variant_pixel(input pixel_t pixel);
    layer_t slot [KEYERS];
    layer_t front_pair;
    layer_t back_pair;
    layer_t stack;
    layer_t mix;
    for (int k = 0; k < KEYERS; k++)
      slot[key_rank(KEYERS, pixel.priority_value, pixel.enable, k)] =
          key_layer(pixel.enable[k], pixel.y[10*k +: 10], pixel.cb[10*k +: 10], pixel.cr[10*k +: 10],
                    pixel.alpha[10*k +: 10]);
    front_pair = variant_over(0, slot[0], slot[1]);
    if (KEYERS == 3) begin
      stack = variant_over(2, front_pair, slot[2]);
    end else begin
      back_pair = variant_over(1, slot[2], slot[KEYERS-1]);
      stack = variant_over(2, front_pair, back_pair);
    end
    mix = variant_over(3, stack, background_layer(pixel.bg_y, pixel.bg_cb, pixel.bg_cr));
    return {variant_code(0, mix.y, LUMA_BLACK * 4), variant_code(1, mix.cb, CHROMA_ZERO * 4),
            variant_code(2, mix.cr, CHROMA_ZERO * 4)};
  endfunction

  function automatic void trace(input pixel_t pixel);
    variant_node = -1;
    variant_kind = KIND_NONE;
    traced = variant_pixel(pixel);
  endfunction

  // Whether the traced pixel can differ at all: its sum lies past the bound,
  // or within the moved offset of a rounding step.
  function automatic bit can_differ(input int node, input int component, input int kind, input int delta);
    int remainder;
    int excess;
    remainder = node_remainder[node][component];
    excess = node_excess[node][component];
    case (kind)
      KIND_HIGH_WRAP, KIND_HIGH_VALUE: return excess > 0;
      KIND_LOW_WRAP, KIND_LOW_VALUE:   return excess < 0;
      KIND_ROUND:                      return delta < 0 ? remainder < -delta : remainder >= 1024 - delta;
      default:                         return 1'b0;
    endcase
  endfunction

  // Call after trace() on the same pixel.
  function automatic bit visible(input pixel_t pixel, input int node, input int component, input int kind,
                                 input int delta);
    logic [35:0] changed;
    if (!can_differ(node, component, kind, delta))
      return 1'b0;
    variant_node = node;
    variant_component = component;
    variant_kind = kind;
    variant_delta = delta;
    changed = variant_pixel(pixel);
    variant_node = -1;
    variant_kind = KIND_NONE;
    return changed !== traced;
  endfunction

  // Targets that the inputs can reach. Level 1 cannot saturate low (two keys
  // give at least -4096) and its chroma cannot saturate high (at most 4088),
  // and no luma sum below level 3's output reaches -4096. A saturated level 3
  // value always saturates the output too, so only its wrap is visible.
  typedef struct packed {
    int node;
    int component;
    int kind;
    int delta;
  } target_t;

  target_t targets [$];
  int target_hits [$];

  // With three keys level 1 has its front node only.
  function automatic void add_target(input int node, input int component, input int kind, input int delta);
    target_t target;
    if (KEYERS == 3 && node == 1)
      return;
    target.node = node;
    target.component = component;
    target.kind = kind;
    target.delta = delta;
    targets.push_back(target);
    target_hits.push_back(0);
  endfunction

  function automatic string target_name(input target_t target);
    string node_names [NODES] = '{"level1_front", "level1_back", "level2", "level3", "output"};
    string component_names [COMPONENTS] = '{"y", "cb", "cr", "alpha"};
    string kind_names [6] = '{"none", "wrap_high", "wrap_low", "saturate_high", "saturate_low", "round"};
    string name;
    name = $sformatf("%s_%s_%s", node_names[target.node], component_names[target.component],
                     kind_names[target.kind]);
    if (target.kind == KIND_ROUND && target.delta < 0)
      name = $sformatf("%s_minus%0d", name, -target.delta);
    else if (target.kind == KIND_ROUND)
      name = $sformatf("%s_plus%0d", name, target.delta);
    return name;
  endfunction

  function automatic bit shows(input pixel_t pixel, input target_t target);
    return visible(pixel, target.node, target.component, target.kind, target.delta);
  endfunction

  // Also holds the bench's own tree to the model on every driven pixel.
  function automatic void count_targets(input pixel_t pixel);
    trace(pixel);
    if (traced !== model_pixel(pixel)) begin
      model_errors++;
      $display("MODEL variant tree %h, model %h", traced, model_pixel(pixel));
    end
    for (int i = 0; i < targets.size(); i++)
      if (shows(pixel, targets[i]))
        target_hits[i]++;
  endfunction

  // The two front keys made transparent but not empty, so the level 1 back
  // pair reaches the output one to one.
  function automatic pixel_t open_front_pixel();
    pixel_t pixel;
    pixel = shaped_pixel(100);
    for (int k = 0; k < KEYERS; k++)
      if (key_rank(KEYERS, pixel.priority_value, pixel.enable, k) < 2)
        pixel.alpha[10*k +: 10] = 10'd0;
    return pixel;
  endfunction

  function automatic pixel_t chase_pixel(input bit rounding);
    int draw;
    draw = random_range(0, 3);
    if (draw == 0)
      return extreme_pixel(90);
    if (draw == 1)
      return uniform_pixel(90);
    if (rounding && draw == 2)
      return shaped_pixel(90);
    if (rounding)
      return open_front_pixel();
    return polarized_pixel(90);
  endfunction

  // Draws vectors until enough show the target, and drives those.
  task automatic chase_target(input int index, input int tries, input int rounds);
    pixel_t candidate;
    int found;
    found = 0;
    for (int attempt = 0; attempt < tries && found < rounds; attempt++) begin
      candidate = chase_pixel(targets[index].kind == KIND_ROUND);
      trace(candidate);
      if (shows(candidate, targets[index])) begin
        found++;
        count_targets(candidate);
        step(candidate);
      end
    end
  endtask

  function automatic int report_targets(input int minimum);
    int missed;
    missed = 0;
    for (int i = 0; i < targets.size(); i++) begin
      $display("TARGET %s %0d", target_name(targets[i]), target_hits[i]);
      if (target_hits[i] < minimum) begin
        $display("TARGET MISSED %s: %0d of %0d", target_name(targets[i]), target_hits[i], minimum);
        missed++;
      end
    end
    return missed;
  endfunction

  // WORKLOAD
  // Keys made of runs: transparent surround, opaque fill, soft shadow and
  // ramped edges, with slowly moving colours, as a DVE key over a picture.
  int run_left [KEYERS];
  int run_kind [KEYERS];
  int run_alpha [KEYERS];
  int run_step [KEYERS];
  int fill_y [KEYERS];
  int fill_cb [KEYERS];
  int fill_cr [KEYERS];
  int depth [KEYERS];
  int enable_left [KEYERS];
  bit enabled [KEYERS];
  int background [3];

  function automatic int wander(input int value, input int span, input int low, input int high);
    return clamp(value + random_range(-span, span), low, high);
  endfunction

  function automatic void start_workload();
    for (int k = 0; k < KEYERS; k++) begin
      run_left[k] = 0;
      run_kind[k] = 0;
      run_alpha[k] = 0;
      run_step[k] = 0;
      fill_y[k] = random_range(64, 940);
      fill_cb[k] = random_range(64, 960);
      fill_cr[k] = random_range(64, 960);
      depth[k] = random_range(0, 15);
      enable_left[k] = random_range(200, 1500);
      enabled[k] = 1'b1;
    end
    background[0] = 400;
    background[1] = 512;
    background[2] = 512;
  endfunction

  function automatic pixel_t workload_pixel();
    pixel_t pixel;
    logic [9:0] alpha;
    pixel = '0;
    for (int k = 0; k < KEYERS; k++) begin
      if (run_left[k] == 0) begin
        run_left[k] = random_range(1, 48);
        run_kind[k] = random_range(0, 9);
        run_step[k] = random_range(8, 96);
        if (chance(50))
          run_step[k] = -run_step[k];
        run_alpha[k] = run_step[k] > 0 ? 0 : 1023;
        if (run_kind[k] == 9)
          run_alpha[k] = random_range(1, 1022);
        if (chance(10))
          depth[k] = random_range(0, 15);
      end
      run_left[k]--;
      case (run_kind[k])
        0, 1, 2, 3: alpha = 10'd0;
        4, 5, 6:    alpha = 10'd1023;
        7, 8: begin
          run_alpha[k] = clamp(run_alpha[k] + run_step[k], 0, 1023);
          alpha = 10'(run_alpha[k]);
        end
        default: alpha = 10'(run_alpha[k]);
      endcase
      fill_y[k] = wander(fill_y[k], 6, 64, 940);
      fill_cb[k] = wander(fill_cb[k], 4, 64, 960);
      fill_cr[k] = wander(fill_cr[k], 4, 64, 960);
      if (chance(1)) begin
        fill_y[k] = random_range(64, 940);
        fill_cb[k] = random_range(64, 960);
        fill_cr[k] = random_range(64, 960);
      end
      pixel.alpha[10*k +: 10] = alpha;
      pixel.y[10*k +: 10] = shaped(LUMA_BLACK, fill_y[k], alpha);
      pixel.cb[10*k +: 10] = shaped(CHROMA_ZERO, fill_cb[k], alpha);
      pixel.cr[10*k +: 10] = shaped(CHROMA_ZERO, fill_cr[k], alpha);
      pixel.priority_value[4*k +: 4] = 4'(depth[k]);
      if (enable_left[k] == 0) begin
        enabled[k] = chance(85);
        if (enabled[k])
          enable_left[k] = random_range(300, 1500);
        else
          enable_left[k] = random_range(20, 200);
      end
      enable_left[k]--;
      pixel.enable[k] = enabled[k];
    end
    background[0] = wander(background[0], 5, 16, 1000);
    background[1] = wander(background[1], 3, 64, 960);
    background[2] = wander(background[2], 3, 64, 960);
    if (chance(2))
      background[0] = random_range(16, 1000);
    pixel.bg_y = 10'(background[0]);
    pixel.bg_cb = 10'(background[1]);
    pixel.bg_cr = 10'(background[2]);
    return pixel;
  endfunction

  task automatic run_workload();
    int lag_found;
    int lags;
    int cycles;
    cycles = 5000;
    for (int lag = 0; lag < DEPTH; lag++)
      latency_match[lag] = lag > 0;
    measure_latency = 1'b1;
    start_workload();
    for (int i = 0; i < cycles; i++)
      step(workload_pixel());
    measure_latency = 1'b0;
    lags = 0;
    lag_found = -1;
    for (int lag = 1; lag < DEPTH; lag++)
      if (latency_match[lag]) begin
        lags++;
        lag_found = lag;
      end
    if (lags == 1) begin
      $display("FIGURE latency_cycles %0d", lag_found);
      if (lag_found != LATENCY) begin
        $display("LATENCY %0d, the specification gives %0d", lag_found, LATENCY);
        model_errors++;
      end
    end
    else begin
      $display("LATENCY not measured: %0d lags from 1 to %0d match every output", lags, DEPTH - 1);
      model_errors++;
    end
    // A new pixel enters on every clock, so the rate is the share of clocks
    // whose result is right.
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE pixels_per_clock %.3f", real'(checked - mismatches) / real'(checked));
  endtask

  // UNIFORM
  task automatic run_uniform();
    for (int i = 0; i < 3000; i++)
      step(uniform_pixel(75));
  endtask

  // DISABLED KEYS
  // Keys 1 and 3 stay disabled from the first cycle, so their banks are never
  // loaded and hold unknown values. Later, key 1 is loaded with priority 15
  // and disabled again: a stale priority would put the transparent key in
  // front and regroup the tree (luma 758 instead of 757 here).
  task automatic run_disabled_keys();
    pixel_t pixel;
    pixel_t worked;
    int hold;

    for (int i = 0; i < 60; i++) begin
      pixel = uniform_pixel(0);
      step_known(pixel, {pixel.bg_y, 2'b00, pixel.bg_cb, 2'b00, pixel.bg_cr, 2'b00}, "all keys disabled");
    end

    for (int i = 0; i < 150; i++) begin
      pixel = shaped_pixel(100);
      pixel.enable = enables_t'(4'b0101);
      step(pixel);
    end

    for (int i = 0; i < 150; i++) begin
      pixel = shaped_pixel(100);
      pixel.enable = chance(20) ? enables_t'(4'b0001) : enables_t'(4'b1101);
      step(pixel);
    end

    worked = '0;
    worked.y = keys_t'(40'h14_85e1_4876);
    worked.alpha = keys_t'(40'ha5_5941_8c58);
    worked.cb = {KEYERS{10'd512}};
    worked.cr = {KEYERS{10'd512}};
    worked.priority_value = priorities_t'(16'h43f1);
    worked.enable = '1;
    worked.bg_y = 10'd500;
    worked.bg_cb = 10'd512;
    worked.bg_cr = 10'd512;
    worked = transparent_key(worked, 1);
    // The known results are those of four keys. With three, the same pixels are held to the model alone.
    if (KEYERS == 4)
      step_known(worked, {12'd758, 12'd2048, 12'd2048}, "worked case, key 1 enabled");
    else
      step(worked);
    worked.enable = enables_t'(4'b1101);
    for (int i = 0; i < 12; i++) begin
      if (i >= 6) begin
        worked.priority_value[7:4] = 4'(random_word());
        worked.y[19:10] = random_code();
        worked.alpha[19:10] = random_code();
      end
      if (KEYERS == 4)
        step_known(worked, {12'd757, 12'd2048, 12'd2048}, "worked case");
      else
        step(worked);
    end

    // Stale bank opaque and in front: a key that is not forced would cover the picture.
    pixel = shaped_pixel(100);
    pixel.alpha[19:10] = 10'd1023;
    pixel.priority_value[7:4] = 4'd15;
    step(pixel);
    for (int i = 0; i < 20; i++) begin
      pixel = shaped_pixel(100);
      pixel.enable[1] = 1'b0;
      step(pixel);
    end

    for (int pattern = 0; pattern < (1 << KEYERS); pattern++)
      for (int i = 0; i < 4; i++) begin
        pixel = shaped_pixel(100);
        pixel.enable = enables_t'(pattern);
        step(pixel);
      end

    // Enables toggled every one to six cycles, with single-cycle pulses.
    hold = 0;
    pixel = shaped_pixel(100);
    for (int i = 0; i < 1200; i++) begin
      logic [KEYERS-1:0] enable;
      enable = pixel.enable;
      if (hold == 0) begin
        hold = random_range(1, 6);
        for (int k = 0; k < KEYERS; k++)
          if (chance(40))
            enable[k] = ~enable[k];
      end
      hold--;
      pixel = varied_pixel(100);
      pixel.enable = enable;
      step(pixel);
    end
  endtask

  // PRIORITY TIES
  // Every weak ordering of the priorities (75 for four keys, from all equal
  // through pairs to the 24 strict orders, and 13 for three), each with
  // several spreads and data.
  task automatic run_priority_ties();
    pixel_t pixel;
    int level [KEYERS];
    int levels;
    int used;
    int value [KEYERS];
    int orderings;
    orderings = 0;
    for (int code = 0; code < (1 << (2 * KEYERS)); code++) begin
      used = 0;
      for (int k = 0; k < KEYERS; k++) begin
        level[k] = (code >> (2 * k)) & 3;
        used |= 1 << level[k];
      end
      levels = 0;
      while ((used & (1 << levels)) != 0)
        levels++;
      if (used != (1 << levels) - 1)
        continue;
      orderings++;
      for (int round = 0; round < 6; round++) begin
        // The first round spreads the levels to both ends of the range.
        for (int l = 0; l < levels; l++)
          if (round == 0)
            value[l] = l == 0 ? 0 : 15 - (levels - 1 - l);
          else if (l == 0)
            value[l] = random_range(0, 15 - (levels - 1));
          else
            value[l] = random_range(value[l - 1] + 1, 15 - (levels - 1 - l));
        pixel = shaped_or_uniform(round < 3);
        for (int k = 0; k < KEYERS; k++)
          pixel.priority_value[4*k +: 4] = 4'(value[level[k]]);
        if (round == 5)
          pixel.enable = enables_t'(random_word());
        step(pixel);
      end
    end
    if (orderings != (KEYERS == 4 ? 75 : 13)) begin
      $display("ORDERINGS %0d, expected %0d", orderings, KEYERS == 4 ? 75 : 13);
      model_errors++;
    end

    for (int i = 0; i < 200; i++) begin
      logic [3:0] shared;
      pixel = uniform_pixel(70);
      shared = 4'(random_word());
      pixel.priority_value = {KEYERS{shared}};
      step(pixel);
    end
  endtask

  // SATURATION
  task automatic run_saturation();
    pixel_t pixel;
    for (int kind = KIND_HIGH_WRAP; kind <= KIND_LOW_VALUE; kind++) begin
      bit high;
      high = kind == KIND_HIGH_WRAP || kind == KIND_HIGH_VALUE;
      for (int component = 0; component < 3; component++) begin
        add_target(4, component, kind, 0);
        if (high || component > 0) begin
          if (kind == KIND_HIGH_WRAP || kind == KIND_LOW_WRAP)
            add_target(3, component, kind, 0);
          add_target(2, component, kind, 0);
        end
      end
      if (high) begin
        add_target(0, 0, kind, 0);
        add_target(1, 0, kind, 0);
      end
    end

    for (int i = 0; i < 800; i++) begin
      pixel = extreme_pixel(90);
      count_targets(pixel);
      step(pixel);
    end
    for (int i = 0; i < targets.size(); i++)
      chase_target(i, 20000, 8);

    // Every key opaque at 1023, so each node's alpha reaches 1024.
    for (int i = 0; i < 40; i++) begin
      pixel = extreme_pixel(100);
      pixel.alpha = {KEYERS{10'd1023}};
      step(pixel);
    end
    if (report_targets(8) != 0)
      model_errors++;
  endtask

  // ROUNDING
  task automatic run_rounding();
    pixel_t pixel;
    int deltas [5] = '{-1, -4, 4, -16, 16};
    // Each target moves one node's rounding offset a little, so a vector
    // that shows it has that node's sum next to a rounding step. A step of
    // +1 needs an odd sum, which level 1 and level 3 components never have.
    // With three keys the back layer of level 2 is a key, whose guard bits
    // are 0, so its components never have one either.
    for (int node = 0; node < 4; node++)
      for (int component = 0; component < COMPONENTS; component++)
        if (node < 3 || component < 3) begin
          foreach (deltas[i])
            add_target(node, component, KIND_ROUND, deltas[i]);
          if ((node == 2 && KEYERS == 4) || component == 3)
            add_target(node, component, KIND_ROUND, 1);
        end
    for (int i = 0; i < targets.size(); i++)
      chase_target(i, 60000, 8);

    // Half of a unit: front alpha 895 leaves 128, and an odd code offset in
    // the back layer gives a product of 512 modulo 1024 in every component.
    for (int i = 0; i < 200; i++) begin
      pixel = uniform_pixel(100);
      for (int k = 0; k < KEYERS; k++)
        if (chance(50))
          pixel.alpha[10*k +: 10] = 10'd895;
        else
          pixel.alpha[10*k +: 10] = 10'(random_range(880, 1023));
      for (int k = 0; k < KEYERS; k++) begin
        pixel.y[10*k +: 10] = 10'(LUMA_BLACK + random_range(-31, 31) * 2 + 1);
        pixel.cb[10*k +: 10] = 10'(CHROMA_ZERO + random_range(-63, 63) * 2 + 1);
        pixel.cr[10*k +: 10] = 10'(CHROMA_ZERO + random_range(-63, 63) * 2 + 1);
      end
      if (chance(50)) begin
        pixel.bg_y = 10'(LUMA_BLACK + random_range(-31, 31) * 2 + 1);
        pixel.bg_cb = 10'(CHROMA_ZERO + random_range(-63, 63) * 2 + 1);
      end
      count_targets(pixel);
      step(pixel);
    end
    if (report_targets(4) != 0)
      model_errors++;
  endtask

  // IDENTITIES
  task automatic run_identities();
    pixel_t pixel;
    logic [35:0] background_code;
    logic [35:0] key_code;

    // No key enabled: the background, with the guard bits appended.
    for (int i = 0; i < 100; i++) begin
      pixel = mixed_pixel(0);
      background_code = {pixel.bg_y, 2'b00, pixel.bg_cb, 2'b00, pixel.bg_cr, 2'b00};
      step_known(pixel, background_code, "all keys disabled");
    end

    // Enabled transparent keys in any order are exact identities.
    for (int i = 0; i < 100; i++) begin
      pixel = mixed_pixel(100);
      for (int k = 0; k < KEYERS; k++)
        pixel = transparent_key(pixel, k);
      background_code = {pixel.bg_y, 2'b00, pixel.bg_cb, 2'b00, pixel.bg_cr, 2'b00};
      step_known(pixel, background_code, "transparent keys");
    end

    // An opaque key in front gives that key, whatever lies behind.
    for (int k = 0; k < KEYERS; k++)
      for (int i = 0; i < 16; i++) begin
        pixel = mixed_pixel(100);
        pixel = place_key(pixel, k, 0);
        pixel.alpha[10*k +: 10] = 10'd1023;
        for (int j = 0; j < KEYERS; j++)
          if (j != k)
            pixel.enable[j] = chance(70);
        key_code = {pixel.y[10*k +: 10], 2'b00, pixel.cb[10*k +: 10], 2'b00, pixel.cr[10*k +: 10], 2'b00};
        step_known(pixel, key_code, "opaque key in front");
      end

    // Each key opaque at each slot, with transparent keys in front of it.
    for (int k = 0; k < KEYERS; k++)
      for (int slot = 0; slot < KEYERS; slot++)
        for (int i = 0; i < 4; i++) begin
          pixel = shaped_pixel(100);
          pixel = place_key(pixel, k, slot);
          pixel.alpha[10*k +: 10] = 10'd1023;
          for (int j = 0; j < KEYERS; j++)
            if (j != k && key_rank(KEYERS, pixel.priority_value, pixel.enable, j) < slot)
              pixel = transparent_key(pixel, j);
          key_code = {pixel.y[10*k +: 10], 2'b00, pixel.cb[10*k +: 10], 2'b00, pixel.cr[10*k +: 10], 2'b00};
          step_known(pixel, key_code, "opaque key behind transparent keys");
        end

    // Each key opaque at each slot with partial keys in front, and each key alone.
    for (int k = 0; k < KEYERS; k++)
      for (int slot = 0; slot < KEYERS; slot++)
        for (int i = 0; i < 4; i++) begin
          pixel = shaped_pixel(100);
          pixel = place_key(pixel, k, slot);
          pixel.alpha[10*k +: 10] = 10'd1023;
          step(pixel);
        end
    for (int k = 0; k < KEYERS; k++)
      for (int i = 0; i < 8; i++) begin
        pixel = varied_pixel(100);
        pixel.enable = enables_t'(1 << k);
        step(pixel);
      end

    // The model with three keyers equals four with the last key disabled,
    // because transparent layers are exact identities in any slot.
    for (int i = 0; i < (KEYERS == 4 ? 2000 : 0); i++) begin
      logic [35:0] three;
      pixel = varied_pixel(80);
      three = tile_pixel(3, 40'(pixel.y), 40'(pixel.cb), 40'(pixel.cr), 40'(pixel.alpha), 16'(pixel.priority_value),
                         4'(pixel.enable), pixel.bg_y, pixel.bg_cb, pixel.bg_cr);
      pixel.enable[KEYERS-1] = 1'b0;
      if (three !== model_pixel(pixel)) begin
        model_errors++;
        $display("MODEL three keyers: %h, four with key 3 disabled: %h", three, model_pixel(pixel));
      end
    end
  endtask

  // MAIN
  initial begin
    int missing;
    for (int i = 0; i < DEPTH; i++) begin
      expected[i] = '0;
      history[i] = '0;
      latency_match[i] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload":      seed = 11;
      "uniform":       seed = 12;
      "disabled_keys": seed = 13;
      "priority_ties": seed = 14;
      "saturation":    seed = 15;
      "rounding":      seed = 16;
      "identities":    seed = 17;
      default:         seed = 1;
    endcase
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    $display("TEST %s seed %0d", test_name, seed);

    case (test_name)
      "workload":      run_workload();
      "uniform":       run_uniform();
      "disabled_keys": run_disabled_keys();
      "priority_ties": run_priority_ties();
      "saturation":    run_saturation();
      "rounding":      run_rounding();
      "identities":    run_identities();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase

    // Drain the pipeline so the last pixels are checked too.
    for (int i = 0; i < LATENCY; i++)
      step(uniform_pixel(75));
    @(negedge pix_clk);
    check_outputs();

    missing = driven - LATENCY + 1 - checked;
    $display("CHECKED %0d cycles, %0d mismatches, %0d model or coverage errors, signature %h", checked,
             mismatches, model_errors, signature);
    if (mismatches == 0 && model_errors == 0 && missing == 0 && checked > 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL: %s", test_name);
      $fatal(1, "bench failed");
    end
  end

endmodule
