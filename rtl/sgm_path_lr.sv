// Left-to-right path

module sgm_path_lr
  import sgm_pkg::*;
#(
  parameter int DISPARITIES = 32
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     pixel_round,
  input  logic                     pixel_valid,
  input  logic [1:0]               pixel_lane,
  input  logic [4:0]               pixel_column,
  input  logic [2:0]               pixel_row,
  input  logic [4:0]               pixel_p1,
  input  logic [4:0]               pixel_p2,
  input  logic [4*DISPARITIES-1:0] pixel_cost,
  output logic [6*DISPARITIES-1:0] path_cost
);

  localparam int D = DISPARITIES;
  localparam int GROUPS = D / 8;

  // The loop reaches path_cost two stages after it takes a pixel, so the pixel waits
  // here for the rest of the latency
  localparam int DELAY = PATH_LATENCY - 2;
  localparam int PIXEL_WIDTH = 1 + 5 + 5 + 4 * D;

  logic [PIXEL_WIDTH-1:0] delay_line [DELAY];

  logic         first;
  logic [4:0]   p1;
  logic [4:0]   p2;
  logic [3:0]   cost [D];

  logic [5:0]   previous [D];
  logic [5:0]   previous_minimum;

  logic [5:0]   neighbour_next [D];
  logic [5:0]   neighbour [D];
  logic [3:0]   added_cost [D];
  logic         added_first;
  logic [4:0]   added_p2;
  logic [5:0]   added_minimum;
  logic [6:0]   jump_bound;

  logic [5:0]   path_next [D];
  logic [5:0]   path [D];

  logic [5:0]   path_held [D];
  logic [5:0]   group_minimum [GROUPS];
  logic [5:0]   group_padded [4];

  // Delay the pixel
  always_ff @(posedge clk) begin
    delay_line[0] <= {pixel_column == 5'd0, pixel_p1, pixel_p2, pixel_cost};
    for (int stage = 1; stage < DELAY; stage++) begin
      delay_line[stage] <= delay_line[stage-1];
    end
  end

  assign {first, p1, p2} = delay_line[DELAY-1][PIXEL_WIDTH-1 -: 11];

  always_comb begin
    for (int d = 0; d < D; d++) begin
      cost[d] = delay_line[DELAY-1][4*d +: 4];
    end
  end

  // Take the best neighbour of the previous pixel (loop stage 1)
  // A missing neighbour at either end takes the value 127, which never wins.
  always_comb begin
    for (int d = 0; d < D; d++) begin
      logic [6:0] below;
      logic [6:0] above;
      below = (d == 0) ? 7'h7f : {1'b0, previous[(d == 0) ? 0 : d-1]} + {2'b0, p1};
      above = (d == D-1) ? 7'h7f : {1'b0, previous[(d == D-1) ? d : d+1]} + {2'b0, p1};
      neighbour_next[d] = minimum3({1'b0, previous[d]}, below, above);
    end
  end

  always_ff @(posedge clk) begin
    neighbour <= neighbour_next;
    added_cost <= cost;
    added_first <= first;
    added_p2 <= p2;
    added_minimum <= previous_minimum;
    jump_bound <= {1'b0, previous_minimum} + {2'b0, p2};
  end

  // Add the cost and subtract the minimum (loop stage 2)
  // The jump from the minimum is taken where the best neighbour is no better than M + P2,
  // and a pixel with no predecessor takes its cost alone.
  always_comb begin
    for (int d = 0; d < D; d++) begin
      logic [5:0] through_neighbour;
      logic [5:0] through_jump;
      through_neighbour = {2'b0, added_cost[d]} + neighbour[d] - added_minimum;
      through_jump = {2'b0, added_cost[d]} + {1'b0, added_p2};
      if (added_first) begin
        path_next[d] = {2'b0, added_cost[d]};
      end else if ({1'b0, neighbour[d]} < jump_bound) begin
        path_next[d] = through_neighbour;
      end else begin
        path_next[d] = through_jump;
      end
    end
  end

  always_ff @(posedge clk) begin
    path <= path_next;
  end

  always_comb begin
    for (int d = 0; d < D; d++) begin
      path_cost[6*d +: 6] = path[d];
    end
  end

  // Reduce each group of eight (loop stage 3)
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_minimum[g] <= minimum2(minimum4(path[8*g], path[8*g+1], path[8*g+2], path[8*g+3]),
                                   minimum4(path[8*g+4], path[8*g+5], path[8*g+6], path[8*g+7]));
    end
    path_held <= path;
  end

  // Reduce over the groups, ready for the same lane four cycles on (loop stage 4)
  always_comb begin
    group_padded = '{default: 6'h3f};
    for (int g = 0; g < GROUPS; g++) begin
      group_padded[g] = group_minimum[g];
    end
  end

  always_ff @(posedge clk) begin
    previous_minimum <= minimum4(group_padded[0], group_padded[1], group_padded[2],
                                 group_padded[3]);
    previous <= path_held;
  end

  // Check the interleave that the loop relies on
  assert property (@(posedge clk) disable iff (reset !== 1'b0) pixel_valid |-> pixel_round);
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   pixel_valid && pixel_column != 5'd0 |->
                   $past(pixel_valid, 4) && $past(pixel_lane, 4) == pixel_lane &&
                   $past(pixel_column, 4) == pixel_column - 5'd1 && $past(pixel_row, 4) == pixel_row);

endmodule
