// Coincidence fill

module sgm_fill #(
    parameter int DISPARITIES = 32
) (
    input clk,
    input port_reset,
    input reset,

    input cin_valid,
    output cin_ready,
    input [101:0] cin_data,

    input enable,
    input clearing,
    input [63:0] cost_table,

    output [1:0] command_kind,
    output [11:0] command_region,
    output command_take,
    input lookup_filling,
    input [4:0] lookup_select,
    input open_stall,
    output close_commit,
    output [4:0] close_select,

    output fill_read,
    output [4:0] fill_read_select,
    output [7:0] fill_read_address,
    output fill_write,
    output [4:0] fill_write_select,
    output [7:0] fill_write_address,
    output [127:0] fill_write_data,
    input [127:0] fill_read_data,

    output busy
);

    localparam logic [1:0] KIND_EVENT = 2'd0;
    localparam logic [1:0] KIND_CLOSE = 2'd2;

    // Input register, one beat every two cycles

    logic ready;
    logic held_valid;
    logic [101:0] held;
    logic accept;
    logic take;
    logic took;
    logic held_next;
    logic leaves_next;
    logic ready_target;
    logic pipe_block;
    logic b_valid;
    logic b_event;

    assign accept = cin_valid & ready;
    assign take = held_valid & ~took & ~pipe_block & ~open_stall;
    assign held_next = accept | (held_valid & ~take);

    // Open the input in the cycle in which a kept beat is sure to leave at the next edge
    // Takes stay two cycles apart, so that reads keep their phase against writes. An open
    // that doesn't stall now can't stall in the next cycle, because no beat is taken in
    // between and a slot release only frees a slot.
    assign leaves_next = held_valid & ~take & ~(b_valid & b_event) & ~open_stall;
    assign ready_target = enable & ~clearing & ~reset & ~accept & (~held_next | leaves_next);

    always_ff @(posedge clk) begin
        if (port_reset) begin
            ready <= 1'b0;
        end else begin
            ready <= ready_target;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
            took <= 1'b0;
        end else begin
            held_valid <= held_next;
            took <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (ready) begin
            held <= cin_data;
        end
    end

    assign cin_ready = ready;
    assign command_kind = held[1:0];
    assign command_region = {held[21:15], held[11:7]};
    assign command_take = take;

    // Lookup stage, which also reads the pixel word

    logic a_valid;
    logic a_event;
    logic [4:0] a_select;
    logic [7:0] a_address;
    logic [7:0] a_mask;
    logic [4:0] a_disparity [8];
    logic [3:0] a_code [8];

    always_ff @(posedge clk) begin
        if (reset) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= take & lookup_filling & ((command_kind == KIND_EVENT) | (command_kind == KIND_CLOSE));
        end
    end

    always_ff @(posedge clk) begin
        a_event <= command_kind == KIND_EVENT;
        a_select <= lookup_select;
        a_address <= {held[14:12], held[6:2]};
        a_mask <= held[29:22];
        for (int i = 0; i < 8; i++) begin
            a_disparity[i] <= held[30 + 9*i +: 5];
            a_code[i] <= held[35 + 9*i +: 4];
        end
    end

    assign fill_read = a_valid & a_event;
    assign fill_read_select = a_select;
    assign fill_read_address = a_address;

    // Cost table, the whole beat from one table

    logic [4:0] b_select;
    logic [7:0] b_address;
    logic [7:0] b_present;
    logic [4:0] b_disparity [8];
    logic [3:0] b_cost [8];

    always_ff @(posedge clk) begin
        if (reset) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= a_valid;
        end
    end

    always_ff @(posedge clk) begin
        b_event <= a_event;
        b_select <= a_select;
        b_address <= a_address;
        for (int i = 0; i < 8; i++) begin
            b_present[i] <= a_mask[i] & (32'(a_disparity[i]) < DISPARITIES);
            b_disparity[i] <= a_disparity[i];
            b_cost[i] <= cost_table[4*a_code[i] +: 4];
        end
    end

    // Wait for the SRAM read

    logic c_valid;
    logic c_event;
    logic [4:0] c_select;
    logic [7:0] c_address;
    logic [7:0] c_present;
    logic [4:0] c_disparity [8];
    logic [3:0] c_cost [8];

    always_ff @(posedge clk) begin
        if (reset) begin
            c_valid <= 1'b0;
        end else begin
            c_valid <= b_valid;
        end
    end

    always_ff @(posedge clk) begin
        c_event <= b_event;
        c_select <= b_select;
        c_address <= b_address;
        c_present <= b_present;
        c_disparity <= b_disparity;
        c_cost <= b_cost;
    end

    // Hold a beat back when its read would meet the write of the beat three stages ahead
    assign pipe_block = c_valid & c_event;

    // Lowest cost of each lane over the pairs, as a thermometer

    logic [4*DISPARITIES-1:0] candidate;

    always_comb begin
        for (int d = 0; d < DISPARITIES; d++) begin
            logic [14:0] thermometer;
            thermometer = '0;
            for (int i = 0; i < 8; i++) begin
                if (c_present[i] & (32'(c_disparity[i]) == d)) begin
                    for (int k = 0; k < 15; k++) begin
                        thermometer[k] = thermometer[k] | (c_cost[i] <= 4'(k));
                    end
                end
            end
            candidate[4*d +: 4] = thermometer_value(thermometer);
        end
    end

    // Merge stage

    logic m_valid;
    logic m_event;
    logic [4:0] m_select;
    logic [7:0] m_address;
    logic [4*DISPARITIES-1:0] m_candidate;

    always_ff @(posedge clk) begin
        if (reset) begin
            m_valid <= 1'b0;
        end else begin
            m_valid <= c_valid;
        end
    end

    always_ff @(posedge clk) begin
        m_event <= c_event;
        m_select <= c_select;
        m_address <= c_address;
        m_candidate <= candidate;
    end

    // Merge into the last written word when the SRAM can't have it yet

    logic last_valid;
    logic [4:0] last_select;
    logic [7:0] last_address;
    logic [127:0] last_word;
    logic bypass;
    logic [127:0] base;
    logic [127:0] merged;

    assign bypass = last_valid & (last_select == m_select) & (last_address == m_address);
    assign base = bypass ? last_word : fill_read_data;

    always_comb begin
        merged = '1;
        for (int d = 0; d < DISPARITIES; d++) begin
            if (m_candidate[4*d +: 4] < base[4*d +: 4]) begin
                merged[4*d +: 4] = m_candidate[4*d +: 4];
            end else begin
                merged[4*d +: 4] = base[4*d +: 4];
            end
        end
    end

    assign fill_write = m_valid & m_event;
    assign fill_write_select = m_select;
    assign fill_write_address = m_address;
    assign fill_write_data = merged;

    // Pass a close on once the earlier events of its region are written
    assign close_commit = m_valid & ~m_event;
    assign close_select = m_select;

    always_ff @(posedge clk) begin
        if (reset) begin
            last_valid <= 1'b0;
        end else if (fill_write) begin
            last_valid <= 1'b1;
        end else if (close_commit) begin
            last_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_write) begin
            last_select <= m_select;
            last_address <= m_address;
            last_word <= merged;
        end
    end

    // Keep the clock while a beat is anywhere in the unit or the ready output must change
    assign busy = cin_valid | held_valid | took | a_valid | b_valid | c_valid | m_valid | (ready != ready_target);

    // Value of a thermometer whose bit k says the lowest cost is at most k
    function automatic logic [3:0] thermometer_value(input logic [14:0] at_most);
        logic [3:0] value;
        logic [15:0] padded;
        padded = {1'b1, at_most};
        value[3] = ~padded[7];
        value[2] = ~padded[{value[3], 3'b011}];
        value[1] = ~padded[{value[3:2], 2'b01}];
        value[0] = ~padded[{value[3:1], 1'b0}];
        return value;
    endfunction

endmodule
