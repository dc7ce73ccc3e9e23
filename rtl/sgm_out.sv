// Result stream staging

module sgm_out (
  input  logic         clk,
  input  logic         port_reset,
  input  logic         reset,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [143:0] beat_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [143:0] res_data,
  output logic         region_done
);

  logic         skid_valid;
  logic [143:0] skid_data;
  logic         take;
  logic         advance;

  // Hold a second beat while the port stalls, so beat_ready comes from a flip-flop
  assign beat_ready = !skid_valid;
  assign take = beat_valid && !skid_valid;
  assign advance = !res_valid || res_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !advance) begin
      skid_data <= beat_data;
    end
  end

  // Drive the port
  // The valid flip-flop leaves reset with port_reset, one cycle ahead of the rest, and
  // the data stays put while valid is low.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      res_valid <= 1'b0;
    end else if (advance) begin
      res_valid <= skid_valid || beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_data <= '0;
    end else if (advance && skid_valid) begin
      res_data <= skid_data;
    end else if (advance && beat_valid) begin
      res_data <= beat_data;
    end
  end

  // Count regions as their last beat leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      region_done <= 1'b0;
    end else begin
      region_done <= res_valid && res_ready && res_data[137];
    end
  end

endmodule
