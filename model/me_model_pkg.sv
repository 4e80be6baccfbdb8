// Bit-exact reference functions for the compositing tile.
package me_model_pkg;

  // NUMBER FORMATS
  localparam int COMPONENT_MIN = -4096;
  localparam int COMPONENT_MAX = 4095;
  localparam int ALPHA_ONE     = 1024;
  localparam int CODE_MAX      = 4095;
  localparam int LUMA_BLACK    = 64;
  localparam int CHROMA_ZERO   = 512;

  // Clocks from the tile's input ports to its output ports
  localparam int TILE_LATENCY  = 10;

  typedef struct packed {
    int y;
    int cb;
    int cr;
    int alpha;
  } layer_t;

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sat13(input int value);
    return clamp(value, COMPONENT_MIN, COMPONENT_MAX);
  endfunction

  // Round half up: the shift is arithmetic on the exact signed product.
  function automatic int rnd(input int product);
    return (product + 512) >>> 10;
  endfunction

  // OFFSETS, GUARD BITS AND ALPHA
  function automatic int luma_in(input logic [9:0] code);
    return (int'(code) - LUMA_BLACK) * 4;
  endfunction

  function automatic int chroma_in(input logic [9:0] code);
    return (int'(code) - CHROMA_ZERO) * 4;
  endfunction

  function automatic int expand_alpha(input logic [9:0] alpha);
    return int'(alpha) + int'(alpha[9]);
  endfunction

  function automatic logic [11:0] luma_out(input int component);
    return 12'(clamp(component + LUMA_BLACK * 4, 0, CODE_MAX));
  endfunction

  function automatic logic [11:0] chroma_out(input int component);
    return 12'(clamp(component + CHROMA_ZERO * 4, 0, CODE_MAX));
  endfunction

  // KEY LAYERS
  // A disabled key is forced to a transparent layer, so its bank contents
  // (possibly unknown) are never read.
  function automatic layer_t key_layer(input logic enable, input logic [9:0] y, cb, cr, alpha);
    layer_t layer;
    layer = '0;
    if (enable === 1'b1) begin
      layer.y     = luma_in(y);
      layer.cb    = chroma_in(cb);
      layer.cr    = chroma_in(cr);
      layer.alpha = expand_alpha(alpha);
    end
    return layer;
  endfunction

  function automatic layer_t background_layer(input logic [9:0] y, cb, cr);
    layer_t layer;
    layer.y     = luma_in(y);
    layer.cb    = chroma_in(cb);
    layer.cr    = chroma_in(cr);
    layer.alpha = ALPHA_ONE;
    return layer;
  endfunction

  // ORDERING
  // Sort key of a keyer: (enable, priority, keyer number), with the priority
  // of a disabled key forced to 0.
  function automatic int order_key(input logic enable, input logic [3:0] priority_value, input int keyer);
    if (enable === 1'b1)
      return 64 + int'(priority_value) * 4 + keyer;
    return keyer;
  endfunction

  // Number of keys in front of key k among the first `keyers` keys.
  function automatic int key_rank(input int keyers, input logic [15:0] key_priority,
                                  input logic [3:0] key_enable, input int k);
    int rank;
    rank = 0;
    for (int j = 0; j < keyers; j++) begin
      if (j != k && order_key(key_enable[j], key_priority[4*j +: 4], j) >
                    order_key(key_enable[k], key_priority[4*k +: 4], k))
        rank++;
    end
    return rank;
  endfunction

  // OVER
  function automatic layer_t over(input layer_t front, input layer_t back);
    layer_t result;
    int transmit;
    transmit     = ALPHA_ONE - front.alpha;
    result.y     = sat13(front.y + rnd(transmit * back.y));
    result.cb    = sat13(front.cb + rnd(transmit * back.cb));
    result.cr    = sat13(front.cr + rnd(transmit * back.cr));
    result.alpha = clamp(front.alpha + rnd(transmit * back.alpha), 0, ALPHA_ONE);
    return result;
  endfunction

  // Key stack of the tree before the background: level 1 and level 2.
  function automatic layer_t key_stack(input int keyers, input logic [39:0] key_y, key_cb, key_cr, key_alpha,
                                       input logic [15:0] key_priority, input logic [3:0] key_enable);
    layer_t slot [4];
    layer_t front_pair;
    layer_t back_pair;
    for (int s = 0; s < 4; s++)
      slot[s] = '0;
    for (int k = 0; k < keyers; k++)
      slot[key_rank(keyers, key_priority, key_enable, k)] =
          key_layer(key_enable[k], key_y[10*k +: 10], key_cb[10*k +: 10], key_cr[10*k +: 10],
                    key_alpha[10*k +: 10]);

    // With three keyers slot 2 waits a level and meets the level-1 result.
    front_pair = over(slot[0], slot[1]);
    if (keyers == 3)
      return over(front_pair, slot[2]);
    back_pair = over(slot[2], slot[3]);
    return over(front_pair, back_pair);
  endfunction

  // TILE PIXEL
  // Returns {mix_y, mix_cb, mix_cr}. Keys at or above `keyers` are ignored.
  function automatic logic [35:0] tile_pixel(input int keyers, input logic [39:0] key_y, key_cb, key_cr, key_alpha,
                                             input logic [15:0] key_priority, input logic [3:0] key_enable,
                                             input logic [9:0] bg_y, bg_cb, bg_cr);
    layer_t stack;
    layer_t mix;
    if (keyers != 3 && keyers != 4)
      return 'x;
    stack = key_stack(keyers, key_y, key_cb, key_cr, key_alpha, key_priority, key_enable);
    mix   = over(stack, background_layer(bg_y, bg_cb, bg_cr));
    return {luma_out(mix.y), chroma_out(mix.cb), chroma_out(mix.cr)};
  endfunction

endpackage
