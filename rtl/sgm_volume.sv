// Volume slots and pixel bus

module sgm_volume #(
    parameter int DISPARITIES = 32,
    parameter int HOLD_CYCLES = 8
) (
    input clk,
    input reset,

    input issue_round,
    input issue_valid,
    input [1:0] issue_lane,
    input [4:0] issue_column,
    input [2:0] issue_row,
    input [4:0] issue_select,
    input [11:0] issue_region,
    input [4:0] issue_p1,
    input [4:0] issue_p2,

    input fill_read,
    input [4:0] fill_read_select,
    input [7:0] fill_read_address,
    input fill_write,
    input [4:0] fill_write_select,
    input [7:0] fill_write_address,
    input [127:0] fill_write_data,
    output [127:0] fill_read_data,

    output clearing,
    output [4:0] slot_release,
    output array_active,

    output pixel_round,
    output pixel_valid,
    output [1:0] pixel_lane,
    output [4:0] pixel_column,
    output [2:0] pixel_row,
    output [11:0] pixel_region,
    output [4:0] pixel_p1,
    output [4:0] pixel_p2,
    output [4*DISPARITIES-1:0] pixel_cost
);

    localparam int COST_BITS = 4 * DISPARITIES;
    localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);

    typedef struct packed {
        logic round;
        logic valid;
        logic [1:0] lane;
        logic [4:0] column;
        logic [2:0] row;
        logic [4:0] select;
        logic [11:0] region;
        logic [4:0] p1;
        logic [4:0] p2;
    } pixel_meta_t;

    // Clear every slot after reset

    logic clear_active;
    logic [7:0] clear_address;

    always_ff @(posedge clk) begin
        if (reset) begin
            clear_active <= 1'b1;
            clear_address <= '0;
        end else if (clear_active) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'hFF) begin
                clear_active <= 1'b0;
            end
        end
    end

    assign clearing = clear_active;

    // Carry each pixel along the read

    pixel_meta_t issue_meta;
    pixel_meta_t read_meta;
    pixel_meta_t macro_meta;
    pixel_meta_t data_meta;

    assign issue_meta = {issue_round, issue_valid, issue_lane, issue_column, issue_row,
                         issue_select, issue_region, issue_p1, issue_p2};

    always_ff @(posedge clk) begin
        read_meta <= issue_meta;
        macro_meta <= read_meta;
        data_meta <= macro_meta;
        if (reset) begin
            read_meta.round <= 1'b0;
            read_meta.valid <= 1'b0;
            macro_meta.round <= 1'b0;
            macro_meta.valid <= 1'b0;
            data_meta.round <= 1'b0;
            data_meta.valid <= 1'b0;
        end
    end

    // Slot accesses

    logic [7:0] issue_address;
    logic [7:0] clear_write_address;
    logic [127:0] slot_read_data [5];

    assign issue_address = {issue_row, issue_column};
    assign clear_write_address = {macro_meta.row, macro_meta.column};

    for (genvar slot = 0; slot < 5; slot++) begin : g_slot
        logic array_read;
        logic array_clear;
        logic fill_read_here;
        logic fill_write_here;
        logic slot_enable;
        logic slot_write;
        logic [7:0] slot_address;
        logic [127:0] slot_data;

        // The array clears each word two cycles after reading it
        assign array_read = issue_valid & issue_select[slot];
        assign array_clear = macro_meta.valid & macro_meta.select[slot];
        assign fill_read_here = fill_read & fill_read_select[slot];
        assign fill_write_here = fill_write & fill_write_select[slot];

        assign slot_enable = clear_active | array_read | array_clear | fill_read_here | fill_write_here;
        assign slot_write = clear_active | array_clear | fill_write_here;
        assign slot_address = ({8{clear_active}} & clear_address)
                            | ({8{array_read}} & issue_address)
                            | ({8{array_clear}} & clear_write_address)
                            | ({8{fill_read_here}} & fill_read_address)
                            | ({8{fill_write_here}} & fill_write_address);
        assign slot_data = fill_write_data | {128{~fill_write_here}};

        sgm_sram_volume u_sram (
            .clk(clk),
            .enable(slot_enable),
            .write(slot_write),
            .address(slot_address),
            .write_data(slot_data),
            .read_data(slot_read_data[slot])
        );
    end

    // Check that the fill and the array never share a slot in one cycle
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
        ((({5{fill_read}} & fill_read_select) | ({5{fill_write}} & fill_write_select))
         & (({5{issue_valid}} & issue_select) | ({5{macro_meta.valid}} & macro_meta.select))) == 5'd0);

    assert property (@(posedge clk) disable iff (reset !== 1'b0) ~(fill_read & fill_write));

    // Free a slot with its last clear write
    assign slot_release = (macro_meta.valid & (macro_meta.row == 3'd7) & (macro_meta.column == 5'd31))
                        ? macro_meta.select : 5'd0;

    // Read data of the slot that the fill merges into

    logic [127:0] merge_data;

    always_comb begin
        merge_data = '0;
        for (int s = 0; s < 5; s++) begin
            merge_data = merge_data | ({128{fill_write_select[s]}} & slot_read_data[s]);
        end
    end

    assign fill_read_data = merge_data;

    // Pixel bus

    logic [COST_BITS-1:0] cost_next;
    logic [COST_BITS-1:0] cost_register;
    logic bus_round;
    logic bus_valid;
    logic [1:0] bus_lane;
    logic [4:0] bus_column;
    logic [2:0] bus_row;
    logic [11:0] bus_region;
    logic [4:0] bus_p1;
    logic [4:0] bus_p2;

    always_comb begin
        cost_next = '0;
        for (int s = 0; s < 5; s++) begin
            cost_next = cost_next | ({COST_BITS{data_meta.valid & data_meta.select[s]}} & slot_read_data[s][COST_BITS-1:0]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            bus_round <= 1'b0;
            bus_valid <= 1'b0;
        end else begin
            bus_round <= data_meta.round;
            bus_valid <= data_meta.valid;
        end
    end

    always_ff @(posedge clk) begin
        bus_lane <= data_meta.lane;
        bus_column <= data_meta.column;
        bus_row <= data_meta.row;
        bus_region <= data_meta.region;
        bus_p1 <= data_meta.p1;
        bus_p2 <= data_meta.p2;
        cost_register <= cost_next;
    end

    assign pixel_round = bus_round;
    assign pixel_valid = bus_valid;
    assign pixel_lane = bus_lane;
    assign pixel_column = bus_column;
    assign pixel_row = bus_row;
    assign pixel_region = bus_region;
    assign pixel_p1 = bus_p1;
    assign pixel_p2 = bus_p2;
    assign pixel_cost = cost_register;

    // Keep the array clock running until the last round has left the paths

    logic [HOLD_BITS-1:0] hold_count;

    always_ff @(posedge clk) begin
        if (reset) begin
            hold_count <= '0;
        end else if (bus_round) begin
            hold_count <= HOLD_BITS'(HOLD_CYCLES);
        end else if (hold_count != '0) begin
            hold_count <= hold_count - 1'b1;
        end
    end

    assign array_active = bus_round | (hold_count != '0);

endmodule
