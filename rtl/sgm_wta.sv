// Winner-take-all, left-right check and output queue

module sgm_wta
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
  input  logic [11:0]              pixel_region,
  input  logic [6*DISPARITIES-1:0] path_lr,
  input  logic [6*DISPARITIES-1:0] path_tl,
  input  logic [6*DISPARITIES-1:0] path_t,
  input  logic [6*DISPARITIES-1:0] path_tr,
  output logic                     beat_valid,
  input  logic                     beat_ready,
  output logic [143:0]             beat_data,
  output logic                     round_drained
);

  localparam int D = DISPARITIES;
  localparam int QUARTERS = D / 4;
  localparam int LANES = 4;

  // Right pixels whose diagonal stays inside the region
  localparam int RIGHT = 33 - D;

  // Stages after the pixel bus, with the sums one after the path costs, the group winners
  // and diagonal points at GATHER, and the winner at WRITE
  localparam int GATHER = PATH_LATENCY + 2;
  localparam int WRITE = PATH_LATENCY + 3;

  typedef struct packed {
    logic        round;
    logic        valid;
    logic [1:0]  lane;
    logic [4:0]  column;
    logic [2:0]  row;
    logic [11:0] region;
  } tag_t;

  // Winner of four sums, the lowest index on a tie, as {index, sum}
  function automatic logic [9:0] best4(input logic [7:0] a, input logic [7:0] b,
                                       input logic [7:0] c, input logic [7:0] d);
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
    return {pick_c | pick_d, pick_b | pick_d,
            ({8{pick_a}} & a) | ({8{pick_b}} & b) | ({8{pick_c}} & c) | ({8{pick_d}} & d)};
  endfunction

  tag_t         tags [1:WRITE];

  logic [7:0]   sum [D];

  logic [7:0]   quarter_cost [QUARTERS];
  logic [1:0]   quarter_index [QUARTERS];
  logic [31:0]  column_select;
  logic [7:0]   diagonal_cost [RIGHT];

  logic [4:0]   winner;
  logic [7:0]   winner_cost;

  logic [7:0]   right_cost [LANES][RIGHT];
  logic [4:0]   right_winner [LANES][RIGHT];
  logic [7:0]   head_cost [RIGHT];
  logic [4:0]   head_winner [RIGHT];

  logic         fill_buffer;
  logic         last_ahead;
  logic [1:0][LANES-1:0][3:0] row_write;
  logic [1:0][LANES-1:0] lane_write;
  logic [1:0]   last_write;
  logic [1:0]   full;
  logic [12:0]  store [2][LANES][4][8];
  logic [3:0]   lane_valid [2];
  logic [14:0]  header [2][LANES];
  logic [4:0]   right_store [2][LANES][RIGHT];

  logic         drain_buffer;
  logic [1:0]   drain_lane;
  logic [1:0]   drain_group;
  logic [3:0]   drain_lanes;
  logic         drain_present;
  logic         drain_issue;
  logic         drain_step;
  logic         drain_end;
  logic         drain_last;

  logic         read_valid;
  logic         read_ready;
  logic [12:0]  read_pixels [8];
  logic [14:0]  read_header;
  logic [1:0]   read_group;
  logic         read_last;
  logic [4:0]   read_right [RIGHT];

  logic         output_valid;
  logic         output_ready;
  logic         output_last;
  logic [137:0] output_beat;
  logic [137:0] beat_next;

  // Carry the pixel tags to the path costs and on
  always_ff @(posedge clk) begin
    tags[1] <= {pixel_round, pixel_valid, pixel_lane, pixel_column, pixel_row, pixel_region};
    for (int stage = 2; stage <= WRITE; stage++) begin
      tags[stage] <= tags[stage-1];
    end
    if (reset) begin
      for (int stage = 1; stage <= WRITE; stage++) begin
        tags[stage].round <= 1'b0;
        tags[stage].valid <= 1'b0;
      end
    end
  end

  // Sum the four paths
  always_ff @(posedge clk) begin
    for (int d = 0; d < D; d++) begin
      sum[d] <= 8'(path_lr[6*d +: 6]) + 8'(path_tl[6*d +: 6]) + 8'(path_t[6*d +: 6]) +
                8'(path_tr[6*d +: 6]);
    end
  end

  // Find the winner of each group of four
  always_ff @(posedge clk) begin
    for (int g = 0; g < QUARTERS; g++) begin
      logic [9:0] best;
      best = best4(sum[4*g], sum[4*g+1], sum[4*g+2], sum[4*g+3]);
      quarter_cost[g] <= best[7:0];
      quarter_index[g] <= best[9:8];
    end
  end

  // Gather the point of each right pixel's diagonal in this column
  // Right pixel r takes the sum at disparity x - r. The column is decoded one stage
  // early, because the select reaches every sum bit of every diagonal.
  always_ff @(posedge clk) begin
    column_select <= 32'd1 << tags[PATH_LATENCY].column;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RIGHT; r++) begin
      logic [7:0] point;
      point = '0;
      for (int d = 0; d < D; d++) begin
        point = point | ({8{column_select[d+r]}} & sum[d]);
      end
      diagonal_cost[r] <= point;
    end
  end

  // Pick the winner over the groups
  // Every pair of group winners is compared at once, and the lower group wins a tie.
  always_ff @(posedge clk) begin
    logic [7:0] best_cost;
    logic [4:0] best_index;
    best_cost = '0;
    best_index = '0;
    for (int g = 0; g < QUARTERS; g++) begin
      logic pick;
      pick = 1'b1;
      for (int other = 0; other < g; other++) begin
        pick = pick && quarter_cost[g] < quarter_cost[other];
      end
      for (int other = g + 1; other < QUARTERS; other++) begin
        pick = pick && quarter_cost[g] <= quarter_cost[other];
      end
      best_cost = best_cost | ({8{pick}} & quarter_cost[g]);
      best_index = best_index | ({5{pick}} & {3'(g), quarter_index[g]});
    end
    winner_cost <= best_cost;
    winner <= best_index;
  end

  // Update the diagonal minima of the head lane
  // The lane states rotate every cycle, also between rounds, so a pixel always meets its
  // own lane at the head and lane k sits at k one cycle after the round's last pixel. A
  // later point replaces the minimum only when strictly lower, to keep the lowest
  // disparity on a tie.
  always_comb begin
    for (int r = 0; r < RIGHT; r++) begin
      logic [4:0] disparity;
      logic       on_diagonal;
      disparity = tags[GATHER].column - 5'(r);
      on_diagonal = tags[GATHER].column >= 5'(r) && 32'(disparity) < D;
      head_cost[r] = right_cost[0][r];
      head_winner[r] = right_winner[0][r];
      if (on_diagonal && (disparity == 5'd0 || diagonal_cost[r] < right_cost[0][r])) begin
        head_cost[r] = diagonal_cost[r];
        head_winner[r] = disparity;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      right_cost[lane] <= right_cost[lane+1];
      right_winner[lane] <= right_winner[lane+1];
    end
    right_cost[LANES-1] <= head_cost;
    right_winner[LANES-1] <= head_winner;
  end

  // Decode the buffer writes a stage ahead
  // The enables reach every flip-flop of the buffers, so they leave flip-flops.
  assign last_ahead = tags[GATHER].round && tags[GATHER].lane == 2'd3 &&
                      tags[GATHER].column == 5'd31;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_buffer <= 1'b0;
      row_write <= '0;
      lane_write <= '0;
      last_write <= '0;
    end else begin
      if (last_ahead) begin
        fill_buffer <= !fill_buffer;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        logic here;
        here = tags[GATHER].round && fill_buffer == 1'(buffer);
        for (int lane = 0; lane < LANES; lane++) begin
          lane_write[buffer][lane] <= here && tags[GATHER].lane == 2'(lane);
          for (int group = 0; group < 4; group++) begin
            row_write[buffer][lane][group] <= here && tags[GATHER].lane == 2'(lane) &&
                                              tags[GATHER].column[4:3] == 2'(group);
          end
        end
        last_write[buffer] <= last_ahead && fill_buffer == 1'(buffer);
      end
    end
  end

  // Fill the row buffer
  // Each group of eight columns of a lane is a shift register, so column 8g + i ends
  // in slot i.
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int group = 0; group < 4; group++) begin
          if (row_write[buffer][lane][group]) begin
            for (int i = 0; i < 7; i++) begin
              store[buffer][lane][group][i] <= store[buffer][lane][group][i+1];
            end
            store[buffer][lane][group][7] <= {winner_cost, winner};
          end
        end
        if (lane_write[buffer][lane]) begin
          lane_valid[buffer][lane] <= tags[WRITE].valid;
          header[buffer][lane] <= {tags[WRITE].region, tags[WRITE].row};
        end
      end
      if (last_write[buffer]) begin
        right_store[buffer] <= right_winner;
      end
    end
  end

  // Hand a full buffer to the drain
  always_ff @(posedge clk) begin
    if (reset) begin
      full <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (last_write[buffer]) begin
          full[buffer] <= 1'b1;
        end else if (drain_step && drain_end && drain_buffer == 1'(buffer)) begin
          full[buffer] <= 1'b0;
        end
      end
    end
  end

  // Walk the drain buffer lane by lane, skipping lanes without a region
  assign drain_lanes = lane_valid[drain_buffer];
  assign drain_present = drain_lanes[drain_lane];
  assign drain_issue = full[drain_buffer] && drain_present;
  assign drain_step = full[drain_buffer] && (!drain_present || read_ready);
  assign drain_end = drain_lane == 2'd3 && (drain_group == 2'd3 || !drain_present);
  assign drain_last = drain_group == 2'd3 && (drain_lanes >> drain_lane) == 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_buffer <= 1'b0;
      drain_lane <= '0;
      drain_group <= '0;
    end else if (drain_step) begin
      if (drain_end) begin
        drain_buffer <= !drain_buffer;
      end
      if (!drain_present || drain_group == 2'd3) begin
        drain_lane <= drain_lane + 2'd1;
        drain_group <= '0;
      end else begin
        drain_group <= drain_group + 2'd1;
      end
    end
  end

  // Read one beat of eight pixels
  assign output_ready = !output_valid || beat_ready;
  assign read_ready = !read_valid || output_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (read_ready) begin
      read_valid <= drain_issue;
    end
  end

  // Load the beat whenever the stage is free, since read_valid marks it
  always_ff @(posedge clk) begin
    if (read_ready) begin
      read_pixels <= store[drain_buffer][drain_lane][drain_group];
      read_header <= header[drain_buffer][drain_lane];
      read_group <= drain_group;
      read_last <= drain_last;
      read_right <= right_store[drain_buffer][drain_lane];
    end
  end

  // Check each pixel against the right winner of its diagonal
  // Pixel x with winner d belongs to right pixel r where d = x - r, so each r is matched
  // by an equality in parallel instead of a subtraction followed by a select.
  always_comb begin
    beat_next = '0;
    for (int i = 0; i < 8; i++) begin
      logic [4:0] column;
      logic [4:0] disparity;
      logic [4:0] right;
      logic       checked;
      logic       consistent;
      column = {read_group, 3'(i)};
      disparity = read_pixels[i][4:0];
      checked = 1'b0;
      right = '0;
      for (int r = 0; r < RIGHT; r++) begin
        logic match;
        match = column >= 5'(r) && disparity == column - 5'(r);
        checked = checked | match;
        right = right | ({5{match}} & read_right[r]);
      end
      consistent = checked && (right == disparity || 6'(right) == 6'(disparity) + 6'd1 ||
                               6'(right) + 6'd1 == 6'(disparity));
      beat_next[15*i +: 15] = {consistent, checked, read_pixels[i]};
    end
    beat_next[124:120] = read_header[7:3];
    beat_next[131:125] = read_header[14:8];
    beat_next[134:132] = read_header[2:0];
    beat_next[136:135] = read_group;
    beat_next[137] = read_header[2:0] == 3'd7 && read_group == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else if (output_ready) begin
      output_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_ready) begin
      output_beat <= beat_next;
      output_last <= read_last;
    end
  end

  assign beat_valid = output_valid;
  assign beat_data = {6'd0, output_beat};
  assign round_drained = output_valid && beat_ready && output_last;

endmodule
