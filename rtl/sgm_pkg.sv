// Array constants and minimum functions

package sgm_pkg;

  // Cycles from the pixel bus to path_cost, the same in all four paths
  localparam int PATH_LATENCY = 6;

  // Smaller of two path costs
  function automatic logic [5:0] minimum2(input logic [5:0] a, input logic [5:0] b);
    return (b < a) ? b : a;
  endfunction

  // Smallest of four path costs
  // All six pairs are compared at once and a one-hot pick selects the result, so the
  // depth is one compare and one AND-OR.
  function automatic logic [5:0] minimum4(input logic [5:0] a, input logic [5:0] b,
                                          input logic [5:0] c, input logic [5:0] d);
    logic a_b;
    logic a_c;
    logic a_d;
    logic b_c;
    logic b_d;
    logic c_d;
    logic pick_a;
    logic pick_b;
    logic pick_c;
    logic pick_d;
    a_b = a <= b;
    a_c = a <= c;
    a_d = a <= d;
    b_c = b <= c;
    b_d = b <= d;
    c_d = c <= d;
    pick_a = a_b & a_c & a_d;
    pick_b = !a_b & b_c & b_d;
    pick_c = !a_c & !b_c & c_d;
    pick_d = !a_d & !b_d & !c_d;
    return ({6{pick_a}} & a) | ({6{pick_b}} & b) | ({6{pick_c}} & c) | ({6{pick_d}} & d);
  endfunction

  // Smallest of three candidates below 128, where the first is a path cost
  // The result never exceeds the first candidate, so it fits in 6 bits.
  function automatic logic [5:0] minimum3(input logic [6:0] a, input logic [6:0] b,
                                          input logic [6:0] c);
    logic a_b;
    logic a_c;
    logic b_c;
    logic pick_a;
    logic pick_b;
    logic pick_c;
    a_b = a <= b;
    a_c = a <= c;
    b_c = b <= c;
    pick_a = a_b & a_c;
    pick_b = !a_b & b_c;
    pick_c = !a_c & !b_c;
    return ({6{pick_a}} & a[5:0]) | ({6{pick_b}} & b[5:0]) | ({6{pick_c}} & c[5:0]);
  endfunction

endpackage
