// Reset synchronizer

module sgm_reset_sync (
    input clk,
    input reset_n,
    input scan_mode,
    output port_reset,
    output logic_reset
);

    logic reset_n_synced;
    logic logic_stage;

    sgm_sync #(
        .WIDTH(1)
    ) u_sync (
        .clk(clk),
        .d(reset_n),
        .q(reset_n_synced)
    );

    // Delay the logic reset by one edge
    always_ff @(posedge clk) begin
        logic_stage <= ~reset_n_synced;
    end

    // Bypass both stages in scan mode
    assign port_reset = scan_mode ? ~reset_n : ~reset_n_synced;
    assign logic_reset = scan_mode ? ~reset_n : logic_stage;

endmodule
