// Slot table and round scheduling

module sgm_region (
    input clk,
    input reset,

    input [1:0] command_kind,
    input [11:0] command_region,
    input command_take,
    output lookup_filling,
    output [4:0] lookup_select,
    output open_stall,
    input close_commit,
    input [4:0] close_select,
    input [4:0] slot_release,

    input [4:0] penalty_p1,
    input [4:0] penalty_p2,
    input round_drained,

    output issue_round,
    output issue_valid,
    output [1:0] issue_lane,
    output [4:0] issue_column,
    output [2:0] issue_row,
    output [4:0] issue_select,
    output [11:0] issue_region,
    output [4:0] issue_p1,
    output [4:0] issue_p2,

    output [9:0] slot_status,
    output array_busy,
    output open_rejected,
    output event_dropped,
    output open_repeated,
    output close_repeated
);

    localparam logic [1:0] KIND_EVENT = 2'd0;
    localparam logic [1:0] KIND_OPEN = 2'd1;
    localparam logic [1:0] KIND_CLOSE = 2'd2;
    localparam logic [1:0] KIND_RESERVED = 2'd3;

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] FILLING = 2'd1;
    localparam logic [1:0] QUEUED = 2'd2;
    localparam logic [1:0] AGGREGATING = 2'd3;

    logic [1:0] slot_state [5];
    logic [11:0] slot_region [5];

    // Region lookup

    logic [4:0] same_region;
    logic [4:0] filling;
    logic [4:0] waiting;
    logic [4:0] free;
    logic [4:0] filling_match;
    logic [4:0] lowest_free;
    logic no_free;
    logic all_filling;
    logic is_event;
    logic is_open;
    logic is_close;

    always_comb begin
        for (int s = 0; s < 5; s++) begin
            same_region[s] = slot_region[s] == command_region;
            filling[s] = slot_state[s] == FILLING;
            waiting[s] = slot_state[s][1];
            free[s] = slot_state[s] == FREE;
        end
    end

    assign filling_match = same_region & filling;
    assign lowest_free = free & (~free + 5'd1);
    assign no_free = ~|free;
    assign all_filling = &filling;
    assign is_event = command_kind == KIND_EVENT;
    assign is_open = command_kind == KIND_OPEN;
    assign is_close = command_kind == KIND_CLOSE;

    assign lookup_filling = |filling_match;
    assign lookup_select = filling_match;

    // Stall an open behind a pass of its region, or while no slot is free but one will be
    assign open_stall = is_open & ~lookup_filling & (|(same_region & waiting) | (no_free & ~all_filling));

    // Commands

    logic take_open;
    logic take_close;

    assign take_open = command_take & is_open & ~lookup_filling & ~no_free;
    assign take_close = command_take & is_close & lookup_filling;

    logic rejected_pulse;
    logic dropped_pulse;
    logic repeated_open_pulse;
    logic repeated_close_pulse;

    always_ff @(posedge clk) begin
        if (reset) begin
            rejected_pulse <= 1'b0;
            dropped_pulse <= 1'b0;
            repeated_open_pulse <= 1'b0;
            repeated_close_pulse <= 1'b0;
        end else begin
            rejected_pulse <= command_take & is_open & ~lookup_filling & no_free;
            dropped_pulse <= command_take & ((is_event & ~lookup_filling) | (command_kind == KIND_RESERVED));
            repeated_open_pulse <= command_take & is_open & lookup_filling;
            repeated_close_pulse <= command_take & is_close & ~lookup_filling;
        end
    end

    assign open_rejected = rejected_pulse;
    assign event_dropped = dropped_pulse;
    assign open_repeated = repeated_open_pulse;
    assign close_repeated = repeated_close_pulse;

    // Round sequence

    logic round_active;
    logic round_last;
    logic [6:0] round_cycle;
    logic [1:0] outstanding;
    logic start_round;

    // Lanes

    logic [3:0] lane_busy;
    logic [4:0] lane_select [4];
    logic [2:0] lane_row [4];
    logic [11:0] lane_region [4];
    logic [4:0] lane_p1 [4];
    logic [4:0] lane_p2 [4];

    // Queue of closed slots, oldest first

    logic [4:0] queue_entry [5];
    logic [2:0] queue_count;

    // Match free lanes to the oldest queued slots in lane order

    logic [3:0] lane_finishing;
    logic [3:0] lane_open;
    logic [3:0] lane_take;
    logic [3:0] lane_keep;
    logic [2:0] lane_rank [4];
    logic [4:0] lane_slot [4];
    logic [4:0] assigned;
    logic [2:0] pops;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            lane_finishing[k] = round_last & lane_busy[k] & (lane_row[k] == 3'd7);
            lane_open[k] = ~lane_busy[k] | lane_finishing[k];
            lane_keep[k] = lane_busy[k] & ~lane_finishing[k];
        end
        lane_rank[0] = 3'd0;
        for (int k = 1; k < 4; k++) begin
            lane_rank[k] = lane_rank[k-1] + {2'd0, lane_open[k-1]};
        end
        for (int k = 0; k < 4; k++) begin
            lane_take[k] = lane_open[k] & (lane_rank[k] < queue_count);
            lane_slot[k] = queue_entry[lane_rank[k]];
        end
    end

    assign start_round = (~round_active | round_last) & ~outstanding[1] & (|lane_take | |lane_keep);

    always_comb begin
        assigned = '0;
        for (int k = 0; k < 4; k++) begin
            if (start_round & lane_take[k]) begin
                assigned = assigned | lane_slot[k];
            end
        end
        pops = '0;
        for (int k = 0; k < 4; k++) begin
            pops = pops + {2'd0, start_round & lane_take[k]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            round_active <= 1'b0;
            round_last <= 1'b0;
            round_cycle <= '0;
        end else begin
            round_last <= round_active & (round_cycle == 7'd126);
            if (start_round) begin
                round_active <= 1'b1;
                round_cycle <= '0;
            end else if (round_last) begin
                round_active <= 1'b0;
            end else if (round_active) begin
                round_cycle <= round_cycle + 7'd1;
            end
        end
    end

    // Count rounds issued and not yet drained
    always_ff @(posedge clk) begin
        if (reset) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding + {1'b0, start_round} - {1'b0, round_drained};
        end
    end

    assign array_busy = outstanding != 2'd0;

    // Region of the slot that each lane takes

    logic [11:0] slot_region_of_lane [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            slot_region_of_lane[k] = '0;
            for (int s = 0; s < 5; s++) begin
                if (lane_slot[k][s]) begin
                    slot_region_of_lane[k] = slot_region_of_lane[k] | slot_region[s];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (reset) begin
                lane_busy[k] <= 1'b0;
            end else if (start_round & lane_take[k]) begin
                lane_busy[k] <= 1'b1;
            end else if (lane_finishing[k]) begin
                lane_busy[k] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (reset) begin
                lane_row[k] <= '0;
            end else if (start_round & lane_take[k]) begin
                lane_row[k] <= '0;
            end else if (round_last) begin
                lane_row[k] <= lane_row[k] + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (start_round & lane_take[k]) begin
                lane_select[k] <= lane_slot[k];
                lane_region[k] <= slot_region_of_lane[k];
                lane_p1[k] <= penalty_p1;
                lane_p2[k] <= penalty_p2;
            end
        end
    end

    // Queue update, up to four pops and one push a cycle

    logic [4:0] queue_next [5];

    always_comb begin
        for (int j = 0; j < 5; j++) begin
            queue_next[j] = queue_entry[j];
            for (int n = 1; n < 5; n++) begin
                if ((pops == 3'(n)) & (j + n < 5)) begin
                    queue_next[j] = queue_entry[(j + n) % 5];
                end
            end
            if (close_commit & (3'(j) == queue_count - pops)) begin
                queue_next[j] = close_select;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 5; j++) begin
            queue_entry[j] <= queue_next[j];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_count <= '0;
        end else begin
            queue_count <= queue_count - pops + {2'd0, close_commit};
        end
    end

    // Slot states

    always_ff @(posedge clk) begin
        for (int s = 0; s < 5; s++) begin
            if (reset) begin
                slot_state[s] <= FREE;
            end else if (slot_release[s]) begin
                slot_state[s] <= FREE;
            end else if (take_open & lowest_free[s]) begin
                slot_state[s] <= FILLING;
            end else if (take_close & filling_match[s]) begin
                slot_state[s] <= QUEUED;
            end else if (assigned[s]) begin
                slot_state[s] <= AGGREGATING;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 5; s++) begin
            if (take_open & lowest_free[s]) begin
                slot_region[s] <= command_region;
            end
        end
    end

    assign slot_status = {slot_state[4], slot_state[3], slot_state[2], slot_state[1], slot_state[0]};

    // Issue one lane a cycle

    logic [1:0] lane;
    logic issue_round_register;
    logic issue_valid_register;
    logic [1:0] issue_lane_register;
    logic [4:0] issue_column_register;
    logic [2:0] issue_row_register;
    logic [4:0] issue_select_register;
    logic [11:0] issue_region_register;
    logic [4:0] issue_p1_register;
    logic [4:0] issue_p2_register;

    assign lane = round_cycle[1:0];

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_round_register <= 1'b0;
            issue_valid_register <= 1'b0;
        end else begin
            issue_round_register <= round_active;
            issue_valid_register <= round_active & lane_busy[lane];
        end
    end

    always_ff @(posedge clk) begin
        issue_lane_register <= lane;
        issue_column_register <= round_cycle[6:2];
        issue_row_register <= lane_row[lane];
        issue_select_register <= lane_select[lane];
        issue_region_register <= lane_region[lane];
        issue_p1_register <= lane_p1[lane];
        issue_p2_register <= lane_p2[lane];
    end

    assign issue_round = issue_round_register;
    assign issue_valid = issue_valid_register;
    assign issue_lane = issue_lane_register;
    assign issue_column = issue_column_register;
    assign issue_row = issue_row_register;
    assign issue_select = issue_select_register;
    assign issue_region = issue_region_register;
    assign issue_p1 = issue_p1_register;
    assign issue_p2 = issue_p2_register;

endmodule
