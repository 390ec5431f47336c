// Fowey-ASU arithmetic reference

`timescale 1ns / 1ps

// The functions carry Verilator's no_inline_task pragma, which keeps one copy
// of each in the generated C++ instead of one at every call.

package fowey_asu_ref_pkg;

  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  typedef enum logic [1:0] {
    CLASS_ZERO,
    CLASS_NORMAL,
    CLASS_INF,
    CLASS_NAN
  } fp_class_t;

  typedef struct packed {
    fp_class_t   cls;
    logic        s;
    logic [7:0]  e;
    logic [23:0] m;
  } operand_t;

  // Classify an input word
  function automatic operand_t classify(input logic [31:0] x);
    /* verilator no_inline_task */
    operand_t o;
    o.s = x[31];
    o.e = x[30:23];
    o.m = '0;
    if (x[30:23] == 8'hFF)
      o.cls = (x[22:0] != 0) ? CLASS_NAN : CLASS_INF;
    else if (x[30:23] == 8'h00)
      o.cls = CLASS_ZERO;
    else begin
      o.cls = CLASS_NORMAL;
      o.m = {1'b1, x[22:0]};
    end
    return o;
  endfunction

  function automatic logic [31:0] signed_zero(input logic s);
    /* verilator no_inline_task */
    return {s, 31'h0};
  endfunction

  function automatic logic [31:0] signed_inf(input logic s);
    /* verilator no_inline_task */
    return {s, 8'hFF, 23'h0};
  endfunction

  // Bit length of a wide magnitude
  function automatic int bit_length(input logic [299:0] x);
    /* verilator no_inline_task */
    for (int i = 299; i >= 0; i--)
      if (x[i])
        return i + 1;
    return 0;
  endfunction

  // Round M * 2^(scale - 150) to nearest even, 24 bits, then overflow and flush
  function automatic logic [31:0] round_value(input logic s, input logic [299:0] magnitude,
                                              input int scale, input logic sticky_in);
    /* verilator no_inline_task */
    int          n;
    int          c;
    int          e;
    logic [299:0] q;
    logic        guard;
    logic        sticky;
    logic [299:0] below;
    n = bit_length(magnitude);
    if (n <= 24) begin
      q = magnitude << (24 - n);
    end else begin
      c = n - 24;
      q = magnitude >> c;
      guard = magnitude[c-1];
      below = (c >= 2) ? (magnitude & ((300'd1 << (c - 1)) - 300'd1)) : '0;
      sticky = (below != 0) || sticky_in;
      if (guard && (sticky || q[0])) begin
        q = q + 300'd1;
        if (q == (300'd1 << 24)) begin
          q = 300'd1 << 23;
          n = n + 1;
        end
      end
    end
    e = n - 24 + scale;
    if (e >= 255)
      return signed_inf(s);
    if (e <= 0)
      return signed_zero(s);
    return {s, e[7:0], q[22:0]};
  endfunction

  // Delta unit: a1 - a0
  function automatic logic [31:0] delta_sub(input logic [31:0] a1, input logic [31:0] a0);
    /* verilator no_inline_task */
    operand_t     x;
    operand_t     y;
    logic         ys;
    int           emin;
    logic [299:0] xm;
    logic [299:0] ym;
    logic [299:0] magnitude;
    logic         s;
    x = classify(a1);
    y = classify(a0);
    ys = ~y.s;

    // special operands
    if (x.cls == CLASS_NAN || y.cls == CLASS_NAN)
      return QNAN;
    if (x.cls == CLASS_INF && y.cls == CLASS_INF)
      return (x.s == y.s) ? QNAN : signed_inf(x.s);
    if (x.cls == CLASS_INF)
      return signed_inf(x.s);
    if (y.cls == CLASS_INF)
      return signed_inf(ys);

    // zeros and flushed denormals
    if (x.cls == CLASS_ZERO && y.cls == CLASS_ZERO)
      return signed_zero(x.s & ys);
    if (y.cls == CLASS_ZERO)
      return a1;
    if (x.cls == CLASS_ZERO)
      return {ys, a0[30:0]};

    // exact difference on the grid of the smaller exponent
    emin = (x.e < y.e) ? int'(x.e) : int'(y.e);
    xm = 300'(x.m) << (int'(x.e) - emin);
    ym = 300'(y.m) << (int'(y.e) - emin);
    if (x.s == ys) begin
      magnitude = xm + ym;
      s = x.s;
    end else if (xm > ym) begin
      magnitude = xm - ym;
      s = x.s;
    end else if (ym > xm) begin
      magnitude = ym - xm;
      s = ys;
    end else begin
      return 32'h0;
    end
    return round_value(s, magnitude, emin, 1'b0);
  endfunction

  // Bit length of the exact lane sum
  function automatic int sum_length(input logic [639:0] x);
    /* verilator no_inline_task */
    for (int i = 639; i >= 0; i--)
      if (x[i])
        return i + 1;
    return 0;
  endfunction

  // Lane: a0 + u*d1 + v*d2, the exact sum rounded once to nearest even
  function automatic logic [31:0] lane(input logic [31:0] a0, input logic [31:0] u, input logic [31:0] d1,
                                       input logic [31:0] v, input logic [31:0] d2);
    /* verilator no_inline_task */
    operand_t     oa;
    operand_t     ou;
    operand_t     od1;
    operand_t     ov;
    operand_t     od2;
    operand_t     pu[2];
    operand_t     pd[2];
    logic         inf_pos;
    logic         inf_neg;
    logic         zero_product[2];
    logic         ps[2];
    int           pe[2];
    logic [639:0] term;
    logic signed [639:0] z;
    logic         s;
    logic [639:0] magnitude;
    int           n;
    int           c;
    logic [639:0] sig;
    logic         guard;
    logic         sticky;
    int           er;

    oa = classify(a0);
    ou = classify(u);
    od1 = classify(d1);
    ov = classify(v);
    od2 = classify(d2);
    pu[0] = ou;
    pd[0] = od1;
    pu[1] = ov;
    pd[1] = od2;

    // rule 1: NaN inputs
    if (oa.cls == CLASS_NAN || ou.cls == CLASS_NAN || od1.cls == CLASS_NAN ||
        ov.cls == CLASS_NAN || od2.cls == CLASS_NAN)
      return QNAN;

    // rule 2: infinity times zero
    for (int i = 0; i < 2; i++)
      if ((pu[i].cls == CLASS_INF && pd[i].cls == CLASS_ZERO) ||
          (pu[i].cls == CLASS_ZERO && pd[i].cls == CLASS_INF))
        return QNAN;

    // rule 3: infinite terms
    inf_pos = 1'b0;
    inf_neg = 1'b0;
    for (int i = 0; i < 2; i++)
      if (pu[i].cls == CLASS_INF || pd[i].cls == CLASS_INF) begin
        if (pu[i].s ^ pd[i].s)
          inf_neg = 1'b1;
        else
          inf_pos = 1'b1;
      end
    if (oa.cls == CLASS_INF) begin
      if (oa.s)
        inf_neg = 1'b1;
      else
        inf_pos = 1'b1;
    end
    if (inf_pos && inf_neg)
      return QNAN;
    if (inf_pos)
      return signed_inf(1'b0);
    if (inf_neg)
      return signed_inf(1'b1);

    // finite products
    for (int i = 0; i < 2; i++) begin
      zero_product[i] = (pu[i].cls == CLASS_ZERO) || (pd[i].cls == CLASS_ZERO);
      ps[i] = pu[i].s ^ pd[i].s;
      pe[i] = int'(pu[i].e) + int'(pd[i].e);
    end
    if (zero_product[0] && zero_product[1])
      return (oa.cls == CLASS_ZERO) ? 32'h0 : a0;

    // Sum every term exactly on one grid whose bit 0 weighs 2^-298, the
    // weight of the lowest bit of the smallest possible product.
    z = '0;
    for (int i = 0; i < 2; i++)
      if (!zero_product[i]) begin
        term = 640'(48'(pu[i].m) * 48'(pd[i].m)) << (pe[i] - 2);
        z = ps[i] ? z - $signed(term) : z + $signed(term);
      end
    if (oa.cls != CLASS_ZERO) begin
      term = 640'(oa.m) << (int'(oa.e) + 148);
      z = oa.s ? z - $signed(term) : z + $signed(term);
    end
    if (z == 0)
      return 32'h0;
    s = z[639];
    magnitude = s ? 640'(-z) : 640'(z);

    // round once
    n = sum_length(magnitude);
    if (n <= 24) begin
      sig = magnitude << (24 - n);
    end else begin
      c = n - 24;
      sig = magnitude >> c;
      guard = magnitude[c-1];
      sticky = 1'b0;
      if (c >= 2 && (magnitude & ((640'd1 << (c - 1)) - 640'd1)) != 0)
        sticky = 1'b1;
      if (guard && (sticky || sig[0])) begin
        sig = sig + 640'd1;
        if (sig == (640'd1 << 24)) begin
          sig = 640'd1 << 23;
          n = n + 1;
        end
      end
    end
    er = n - 172;
    if (er >= 255)
      return signed_inf(s);
    if (er <= 0)
      return signed_zero(s);
    return {s, er[7:0], sig[22:0]};
  endfunction

endpackage
