// Downward path over the row buffers

module sgm_path_down
  import sgm_pkg::*;
#(
  parameter int DISPARITIES = 32,
  parameter int DIRECTION = 0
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
  localparam int BANKS = 3;

  // Stages from the pixel bus: 1 SRAM inputs, 2 SRAM read, 3 row above registered,
  // 4 neighbours and group minima, 5 row minimum, 6 path cost and SRAM write
  localparam int LAST = PATH_LATENCY - 1;

  logic             above_present;
  logic [4:0]       above_column;

  logic             read_enable;
  logic [6:0]       read_address;
  logic [64*BANKS-1:0] read_word;

  logic             valid [1:LAST];
  logic             first [1:LAST];
  logic [6:0]       address [1:LAST];
  logic [4*D-1:0]   cost [1:LAST];
  logic [4:0]       p1 [1:3];
  logic [4:0]       p2 [1:LAST];

  logic [5:0]       above [D];
  logic [5:0]       neighbour [D];
  logic [5:0]       neighbour_held [D];
  logic [5:0]       group_minimum [GROUPS];
  logic [5:0]       group_padded [4];
  logic [5:0]       above_minimum;
  logic [6:0]       jump_bound;

  logic             write_enable;
  logic [6:0]       write_address;
  logic [5:0]       path [D];
  logic [64*BANKS-1:0] write_word;

  // Find the entry above, of the same lane
  // The first row has none, nor the top-left path at column 0 or the top-right path at
  // column 31, whose neighbour entry belongs to the next lane.
  assign above_column = pixel_column + 5'(DIRECTION);

  always_comb begin
    above_present = pixel_row != 3'd0;
    if (DIRECTION < 0) begin
      above_present = above_present && pixel_column != 5'd0;
    end
    if (DIRECTION > 0) begin
      above_present = above_present && pixel_column != 5'd31;
    end
  end

  // Register the SRAM read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= pixel_valid && above_present;
    end
    read_address <= {pixel_lane, above_column};
  end

  // Carry the pixel along while the row above is read
  always_ff @(posedge clk) begin
    valid[1] <= pixel_valid;
    first[1] <= !above_present;
    address[1] <= {pixel_lane, pixel_column};
    cost[1] <= pixel_cost;
    p1[1] <= pixel_p1;
    p2[1] <= pixel_p2;
    for (int stage = 2; stage <= LAST; stage++) begin
      valid[stage] <= valid[stage-1];
      first[stage] <= first[stage-1];
      address[stage] <= address[stage-1];
      cost[stage] <= cost[stage-1];
      p2[stage] <= p2[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      p1[stage] <= p1[stage-1];
    end
    if (reset) begin
      for (int stage = 1; stage <= LAST; stage++) begin
        valid[stage] <= 1'b0;
      end
    end
  end

  // Row buffer banks, lane d of the row at bits 6d+5 to 6d
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sgm_sram_row u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_word[64*bank +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_word[64*bank +: 64])
    );
  end

  // Register the row above as it leaves the SRAM
  always_ff @(posedge clk) begin
    for (int d = 0; d < D; d++) begin
      above[d] <= read_word[6*d +: 6];
    end
  end

  // Take the best of each neighbour triple and the group minima
  // A missing neighbour at either end takes the value 127, which never wins.
  always_ff @(posedge clk) begin
    for (int d = 0; d < D; d++) begin
      logic [6:0] below_candidate;
      logic [6:0] above_candidate;
      below_candidate = (d == 0) ? 7'h7f : {1'b0, above[(d == 0) ? 0 : d-1]} + {2'b0, p1[3]};
      above_candidate = (d == D-1) ? 7'h7f : {1'b0, above[(d == D-1) ? d : d+1]} + {2'b0, p1[3]};
      neighbour[d] <= minimum3({1'b0, above[d]}, below_candidate, above_candidate);
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_minimum[g] <= minimum2(minimum4(above[8*g], above[8*g+1], above[8*g+2], above[8*g+3]),
                                   minimum4(above[8*g+4], above[8*g+5], above[8*g+6], above[8*g+7]));
    end
  end

  // Reduce to the row minimum and add P2
  always_comb begin
    group_padded = '{default: 6'h3f};
    for (int g = 0; g < GROUPS; g++) begin
      group_padded[g] = group_minimum[g];
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0] reduced;
    reduced = minimum4(group_padded[0], group_padded[1], group_padded[2], group_padded[3]);
    above_minimum <= reduced;
    jump_bound <= {1'b0, reduced} + {2'b0, p2[4]};
    neighbour_held <= neighbour;
  end

  // Add the cost and subtract the minimum
  // The jump from the minimum is taken where the best neighbour is no better than M + P2,
  // and a pixel with no row above takes its cost alone.
  always_ff @(posedge clk) begin
    for (int d = 0; d < D; d++) begin
      logic [5:0] pixel;
      pixel = {2'b0, cost[LAST][4*d +: 4]};
      if (first[LAST]) begin
        path[d] <= pixel;
      end else if ({1'b0, neighbour_held[d]} < jump_bound) begin
        path[d] <= pixel + neighbour_held[d] - above_minimum;
      end else begin
        path[d] <= pixel + {1'b0, p2[LAST]};
      end
    end
  end

  // Write the new row five cycles after its read
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= valid[LAST];
    end
    write_address <= address[LAST];
  end

  always_comb begin
    write_word = '0;
    for (int d = 0; d < D; d++) begin
      write_word[6*d +: 6] = path[d];
      path_cost[6*d +: 6] = path[d];
    end
  end

  // Check the round that the row buffer timing relies on
  assert property (@(posedge clk) disable iff (reset !== 1'b0) pixel_valid |-> pixel_round);

endmodule
