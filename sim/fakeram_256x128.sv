// Simulation model of fakeram_256x128

module fakeram_256x128 (
    input clk,
    input ce_in,
    input we_in,
    input [7:0] addr_in,
    input [127:0] wd_in,
    output [127:0] rd_out
);

    logic [127:0] memory [256];
    logic [127:0] read_word;

    // A write replaces the whole word and leaves rd_out unchanged. rd_out
    // holds while ce_in is low.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                read_word <= memory[addr_in];
            end
        end
    end

    assign rd_out = read_word;

endmodule
