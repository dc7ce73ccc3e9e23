// Volume slot SRAM

module sgm_sram_volume (
    input clk,
    input enable,
    input write,
    input [7:0] address,
    input [127:0] write_data,
    output [127:0] read_data
);

    logic request_enable;
    logic request_write;
    logic [7:0] request_address;
    logic [127:0] request_data;
    logic [127:0] macro_data;
    logic [127:0] read_register;

    // Register the request at the macro
    always_ff @(posedge clk) begin
        request_enable <= enable;
        request_write <= write;
        request_address <= address;
        request_data <= write_data;
    end

    fakeram_256x128 u_macro (
        .clk(clk),
        .ce_in(request_enable),
        .we_in(request_write),
        .addr_in(request_address),
        .wd_in(request_data),
        .rd_out(macro_data)
    );

    // Register the read data at the macro
    always_ff @(posedge clk) begin
        read_register <= macro_data;
    end

    assign read_data = read_register;

endmodule
