// Quartzite-SGM top

module quartzite_sgm #(
    parameter int DISPARITIES = 24
) (
    input core_clk,
    input core_rst_n,
    input reg_clk,
    input reg_rst_n,

    input cin_valid,
    output cin_ready,
    // Bits 111 to 102 of a beat are reserved and ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input [111:0] cin_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output res_valid,
    input res_ready,
    output [143:0] res_data,

    input reg_req,
    input reg_write,
    // Register addresses are word aligned, so bits 1 and 0 are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input [7:0] reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input [31:0] reg_wdata,
    output reg_ack,
    output [31:0] reg_rdata,

    input scan_en,
    input scan_mode,
    // Scan chains are stitched at layout
    /* verilator lint_off UNUSEDSIGNAL */
    input [7:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0] scan_out
);

    // Cycles that the array clock runs on after the last pixel of a round
    localparam int ARRAY_HOLD = sgm_pkg::PATH_LATENCY + 2;

    // Resets

    logic core_port_reset;
    logic core_logic_reset;
    logic reg_port_reset;
    logic reg_logic_reset;

    sgm_reset_sync u_core_reset (
        .clk(core_clk),
        .reset_n(core_rst_n),
        .scan_mode(scan_mode),
        .port_reset(core_port_reset),
        .logic_reset(core_logic_reset)
    );

    sgm_reset_sync u_reg_reset (
        .clk(reg_clk),
        .reset_n(reg_rst_n),
        .scan_mode(scan_mode),
        .port_reset(reg_port_reset),
        .logic_reset(reg_logic_reset)
    );

    // Clock gates

    logic fill_busy;
    logic array_active;
    logic fill_clk;
    logic array_clk;

    sgm_clock_gate u_gate_fill (
        .clk(core_clk),
        .enable(fill_busy | core_port_reset | core_logic_reset),
        .test_enable(scan_en),
        .gated_clk(fill_clk)
    );

    sgm_clock_gate u_gate_path (
        .clk(core_clk),
        .enable(array_active | core_logic_reset),
        .test_enable(scan_en),
        .gated_clk(array_clk)
    );

    // Registers

    logic control_enable;
    logic [4:0] penalty_p1;
    logic [4:0] penalty_p2;
    logic [63:0] cost_table;
    logic [9:0] slot_status;
    logic clearing;
    logic array_busy;
    logic open_rejected;
    logic event_dropped;
    logic open_repeated;
    logic close_repeated;
    logic region_done;

    sgm_regs #(
        .DISPARITIES(DISPARITIES)
    ) u_regs (
        .reg_clk(reg_clk),
        .reg_port_reset(reg_port_reset),
        .reg_reset(reg_logic_reset),
        .core_clk(core_clk),
        .core_logic_reset(core_logic_reset),
        .reg_reset_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr[7:2]),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .control_enable(control_enable),
        .penalty_p1(penalty_p1),
        .penalty_p2(penalty_p2),
        .cost_table(cost_table),
        .slot_status(slot_status),
        .clearing(clearing),
        .array_busy(array_busy),
        .open_rejected(open_rejected),
        .event_dropped(event_dropped),
        .open_repeated(open_repeated),
        .close_repeated(close_repeated),
        .region_done(region_done)
    );

    // Fill

    logic [1:0] command_kind;
    logic [11:0] command_region;
    logic command_take;
    logic lookup_filling;
    logic [4:0] lookup_select;
    logic open_stall;
    logic close_commit;
    logic [4:0] close_select;
    logic fill_read;
    logic [4:0] fill_read_select;
    logic [7:0] fill_read_address;
    logic fill_write;
    logic [4:0] fill_write_select;
    logic [7:0] fill_write_address;
    logic [127:0] fill_write_data;
    logic [127:0] fill_read_data;

    sgm_fill #(
        .DISPARITIES(DISPARITIES)
    ) u_fill (
        .clk(fill_clk),
        .port_reset(core_port_reset),
        .reset(core_logic_reset),
        .cin_valid(cin_valid),
        .cin_ready(cin_ready),
        .cin_data(cin_data[101:0]),
        .enable(control_enable),
        .clearing(clearing),
        .cost_table(cost_table),
        .command_kind(command_kind),
        .command_region(command_region),
        .command_take(command_take),
        .lookup_filling(lookup_filling),
        .lookup_select(lookup_select),
        .open_stall(open_stall),
        .close_commit(close_commit),
        .close_select(close_select),
        .fill_read(fill_read),
        .fill_read_select(fill_read_select),
        .fill_read_address(fill_read_address),
        .fill_write(fill_write),
        .fill_write_select(fill_write_select),
        .fill_write_address(fill_write_address),
        .fill_write_data(fill_write_data),
        .fill_read_data(fill_read_data),
        .busy(fill_busy)
    );

    // Region manager

    logic issue_round;
    logic issue_valid;
    logic [1:0] issue_lane;
    logic [4:0] issue_column;
    logic [2:0] issue_row;
    logic [4:0] issue_select;
    logic [11:0] issue_region;
    logic [4:0] issue_p1;
    logic [4:0] issue_p2;
    logic [4:0] slot_release;
    logic round_drained;

    sgm_region u_region (
        .clk(core_clk),
        .reset(core_logic_reset),
        .command_kind(command_kind),
        .command_region(command_region),
        .command_take(command_take),
        .lookup_filling(lookup_filling),
        .lookup_select(lookup_select),
        .open_stall(open_stall),
        .close_commit(close_commit),
        .close_select(close_select),
        .slot_release(slot_release),
        .penalty_p1(penalty_p1),
        .penalty_p2(penalty_p2),
        .round_drained(round_drained),
        .issue_round(issue_round),
        .issue_valid(issue_valid),
        .issue_lane(issue_lane),
        .issue_column(issue_column),
        .issue_row(issue_row),
        .issue_select(issue_select),
        .issue_region(issue_region),
        .issue_p1(issue_p1),
        .issue_p2(issue_p2),
        .slot_status(slot_status),
        .array_busy(array_busy),
        .open_rejected(open_rejected),
        .event_dropped(event_dropped),
        .open_repeated(open_repeated),
        .close_repeated(close_repeated)
    );

    // Volume

    logic pixel_round;
    logic pixel_valid;
    logic [1:0] pixel_lane;
    logic [4:0] pixel_column;
    logic [2:0] pixel_row;
    logic [11:0] pixel_region;
    logic [4:0] pixel_p1;
    logic [4:0] pixel_p2;
    logic [4*DISPARITIES-1:0] pixel_cost;

    sgm_volume #(
        .DISPARITIES(DISPARITIES),
        .HOLD_CYCLES(ARRAY_HOLD)
    ) u_volume (
        .clk(core_clk),
        .reset(core_logic_reset),
        .issue_round(issue_round),
        .issue_valid(issue_valid),
        .issue_lane(issue_lane),
        .issue_column(issue_column),
        .issue_row(issue_row),
        .issue_select(issue_select),
        .issue_region(issue_region),
        .issue_p1(issue_p1),
        .issue_p2(issue_p2),
        .fill_read(fill_read),
        .fill_read_select(fill_read_select),
        .fill_read_address(fill_read_address),
        .fill_write(fill_write),
        .fill_write_select(fill_write_select),
        .fill_write_address(fill_write_address),
        .fill_write_data(fill_write_data),
        .fill_read_data(fill_read_data),
        .clearing(clearing),
        .slot_release(slot_release),
        .array_active(array_active),
        .pixel_round(pixel_round),
        .pixel_valid(pixel_valid),
        .pixel_lane(pixel_lane),
        .pixel_column(pixel_column),
        .pixel_row(pixel_row),
        .pixel_region(pixel_region),
        .pixel_p1(pixel_p1),
        .pixel_p2(pixel_p2),
        .pixel_cost(pixel_cost)
    );

    // Paths

    logic [6*DISPARITIES-1:0] path_lr;
    logic [6*DISPARITIES-1:0] path_tl;
    logic [6*DISPARITIES-1:0] path_t;
    logic [6*DISPARITIES-1:0] path_tr;

    sgm_path_lr #(
        .DISPARITIES(DISPARITIES)
    ) u_path_lr (
        .clk(array_clk),
        .reset(core_logic_reset),
        .pixel_round(pixel_round),
        .pixel_valid(pixel_valid),
        .pixel_lane(pixel_lane),
        .pixel_column(pixel_column),
        .pixel_row(pixel_row),
        .pixel_p1(pixel_p1),
        .pixel_p2(pixel_p2),
        .pixel_cost(pixel_cost),
        .path_cost(path_lr)
    );

    sgm_path_down #(
        .DISPARITIES(DISPARITIES),
        .DIRECTION(-1)
    ) u_path_tl (
        .clk(array_clk),
        .reset(core_logic_reset),
        .pixel_round(pixel_round),
        .pixel_valid(pixel_valid),
        .pixel_lane(pixel_lane),
        .pixel_column(pixel_column),
        .pixel_row(pixel_row),
        .pixel_p1(pixel_p1),
        .pixel_p2(pixel_p2),
        .pixel_cost(pixel_cost),
        .path_cost(path_tl)
    );

    sgm_path_down #(
        .DISPARITIES(DISPARITIES),
        .DIRECTION(0)
    ) u_path_t (
        .clk(array_clk),
        .reset(core_logic_reset),
        .pixel_round(pixel_round),
        .pixel_valid(pixel_valid),
        .pixel_lane(pixel_lane),
        .pixel_column(pixel_column),
        .pixel_row(pixel_row),
        .pixel_p1(pixel_p1),
        .pixel_p2(pixel_p2),
        .pixel_cost(pixel_cost),
        .path_cost(path_t)
    );

    sgm_path_down #(
        .DISPARITIES(DISPARITIES),
        .DIRECTION(1)
    ) u_path_tr (
        .clk(array_clk),
        .reset(core_logic_reset),
        .pixel_round(pixel_round),
        .pixel_valid(pixel_valid),
        .pixel_lane(pixel_lane),
        .pixel_column(pixel_column),
        .pixel_row(pixel_row),
        .pixel_p1(pixel_p1),
        .pixel_p2(pixel_p2),
        .pixel_cost(pixel_cost),
        .path_cost(path_tr)
    );

    // Winner and output

    logic beat_valid;
    logic beat_ready;
    logic [143:0] beat_data;

    sgm_wta #(
        .DISPARITIES(DISPARITIES)
    ) u_wta (
        .clk(core_clk),
        .reset(core_logic_reset),
        .pixel_round(pixel_round),
        .pixel_valid(pixel_valid),
        .pixel_lane(pixel_lane),
        .pixel_column(pixel_column),
        .pixel_row(pixel_row),
        .pixel_region(pixel_region),
        .path_lr(path_lr),
        .path_tl(path_tl),
        .path_t(path_t),
        .path_tr(path_tr),
        .beat_valid(beat_valid),
        .beat_ready(beat_ready),
        .beat_data(beat_data),
        .round_drained(round_drained)
    );

    sgm_out u_out (
        .clk(core_clk),
        .port_reset(core_port_reset),
        .reset(core_logic_reset),
        .beat_valid(beat_valid),
        .beat_ready(beat_ready),
        .beat_data(beat_data),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_data(res_data),
        .region_done(region_done)
    );

    assign scan_out = '0;

endmodule
