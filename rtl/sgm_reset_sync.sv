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
    // The bypass is built from kit cells, so that scan_mode at 0 holds the pin's AND gate
    // at 0 in every netlist. A mapped mux may carry the consensus term (pin or synchronized
    // reset), through which the raw reset reaches the logic beside the synchronizer.
    logic pin_reset;
    logic functional;
    logic bypass;
    logic synced_reset;
    logic synced_port_reset;
    logic synced_logic_reset;

    INVx1_ASAP7_75t_R u_pin_invert (
        .A(reset_n),
        .Y(pin_reset)
    );

    INVx1_ASAP7_75t_R u_mode_invert (
        .A(scan_mode),
        .Y(functional)
    );

    INVx1_ASAP7_75t_R u_synced_invert (
        .A(reset_n_synced),
        .Y(synced_reset)
    );

    AND2x2_ASAP7_75t_R u_bypass (
        .A(scan_mode),
        .B(pin_reset),
        .Y(bypass)
    );

    AND2x2_ASAP7_75t_R u_port_select (
        .A(functional),
        .B(synced_reset),
        .Y(synced_port_reset)
    );

    AND2x2_ASAP7_75t_R u_logic_select (
        .A(functional),
        .B(logic_stage),
        .Y(synced_logic_reset)
    );

    OR2x2_ASAP7_75t_R u_port_merge (
        .A(bypass),
        .B(synced_port_reset),
        .Y(port_reset)
    );

    OR2x2_ASAP7_75t_R u_logic_merge (
        .A(bypass),
        .B(synced_logic_reset),
        .Y(logic_reset)
    );

endmodule
