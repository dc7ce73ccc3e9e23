// Quartzite-SGM reset check from an unknown state
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_EDGES = 8;
  localparam int WATCH_CYCLES = 400;
  localparam int REGION_CYCLES = 2500;
  localparam int READY_RISE_LIMIT = 270;

  real core_period = 1.0416;
  real reg_period = 10.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic cin_valid = 1'b0;
  logic cin_ready;
  logic [111:0] cin_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [143:0] res_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  quartzite_sgm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cin_valid(cin_valid),
    .cin_ready(cin_ready),
    .cin_data(cin_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  bit core_watch = 1'b0;
  bit reg_watch = 1'b0;
  bit ready_seen = 1'b0;
  bit traffic = 1'b0;
  int core_cycles = 0;
  int result_beats = 0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #3.337;
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  task automatic report(input string what);
    errors++;
    if (errors <= 10) $display("[%0t] %s", $time, what);
  endtask

  // Check core outputs
  always @(posedge core_clk) begin
    if (core_watch) begin
      core_cycles++;
      if ($isunknown(cin_ready)) report($sformatf("cin_ready is %b", cin_ready));
      if ($isunknown(res_valid)) report($sformatf("res_valid is %b", res_valid));
      if (!traffic && res_valid !== 1'b0) report("res_valid high with no traffic");
      if (!traffic && res_data !== '0) report($sformatf("res_data is %036x before the first beat", res_data));
      if (res_valid === 1'b1) begin
        if ($isunknown(res_data)) report($sformatf("result beat %036x has unknown bits", res_data));
        result_beats++;
      end
      if (cin_ready === 1'b1) ready_seen = 1'b1;
      if (core_cycles == READY_RISE_LIMIT + 1 && !ready_seen) report("cin_ready did not rise within 270 cycles");
    end
  end

  // Check register outputs
  always @(posedge reg_clk) begin
    if (reg_watch) begin
      if ($isunknown(reg_ack)) report($sformatf("reg_ack is %b", reg_ack));
      if (!reg_ack && reg_rdata !== '0) report($sformatf("reg_rdata is %08x outside reg_ack", reg_rdata));
    end
  end

  task automatic send_beat(input logic [111:0] beat);
    @(posedge core_clk);
    cin_valid <= 1'b1;
    cin_data <= beat;
    do @(posedge core_clk); while (cin_ready !== 1'b1);
    cin_valid <= 1'b0;
  endtask

  // Reset from an unknown state
  initial begin
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("[%0t] both resets asserted from an unknown state", $time);
    fork
      begin
        repeat (RESET_EDGES) @(posedge core_clk);
        #(core_period * 0.37);
        core_rst_n = 1'b1;
        core_watch = 1'b1;
      end
      begin
        repeat (RESET_EDGES) @(posedge reg_clk);
        #(reg_period * 0.61);
        reg_rst_n = 1'b1;
        reg_watch = 1'b1;
      end
    join
    $display("[%0t] both resets released", $time);

    // Read ID once the core is up
    repeat (20) @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_addr <= 8'h00;
    do @(posedge reg_clk); while (reg_ack !== 1'b1 && errors == 0);
    if (reg_rdata[31:8] !== 24'h5347_01) report($sformatf("ID reads %08x", reg_rdata));
    reg_req <= 1'b0;
    $display("[%0t] ID read, %0d core cycles watched", $time, core_cycles);

    while (core_cycles < WATCH_CYCLES) @(posedge core_clk);

    // Send one small region and take its 32 beats
    $display("[%0t] idle outputs checked, sending one region", $time);
    traffic = 1'b1;
    send_beat({90'd0, 10'd0, 10'd0, 2'd1});
    send_beat({58'd0, 4'd3, 5'd7, 8'h01, 10'd2, 10'd5, 2'd0});
    send_beat({90'd0, 10'd0, 10'd0, 2'd2});
    repeat (REGION_CYCLES) @(posedge core_clk);
    if (result_beats != 32) report($sformatf("%0d result beats for one region, expected 32", result_beats));
    $display("[%0t] %0d result beats taken", $time, result_beats);

    if (errors > 0) begin
      $display("BENCH FAIL: %0d unknown or wrong outputs after reset", errors);
      $error("reset check failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
