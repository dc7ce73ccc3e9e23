// Register port and configuration

module sgm_regs #(
    parameter int DISPARITIES = 32
) (
    input reg_clk,
    input reg_port_reset,
    input reg_reset,
    input core_clk,
    input core_logic_reset,
    input reg_reset_n,

    input reg_req,
    input reg_write,
    input [7:2] reg_addr,
    input [31:0] reg_wdata,
    output reg_ack,
    output [31:0] reg_rdata,

    output control_enable,
    output [4:0] penalty_p1,
    output [4:0] penalty_p2,
    output [63:0] cost_table,

    input [9:0] slot_status,
    input clearing,
    input array_busy,
    input open_rejected,
    input event_dropped,
    input open_repeated,
    input close_repeated,
    input region_done
);

    localparam logic [5:0] ADDRESS_ID = 6'h00;
    localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
    localparam logic [5:0] ADDRESS_PENALTY = 6'h02;
    localparam logic [5:0] ADDRESS_COST_LOW = 6'h03;
    localparam logic [5:0] ADDRESS_COST_HIGH = 6'h04;
    localparam logic [5:0] ADDRESS_STATUS = 6'h05;
    localparam logic [5:0] ADDRESS_ERRORS = 6'h06;
    localparam logic [5:0] ADDRESS_REGIONS = 6'h07;

    localparam logic [31:0] IDENTITY = {16'h5347, 8'h01, 8'(DISPARITIES)};

    // Register side

    logic request;
    logic ack_synced;
    logic ack_seen;
    logic [5:0] hold_address;
    logic hold_write;
    logic [31:0] hold_data;
    logic ack_register;
    logic [31:0] rdata_register;
    logic [31:0] read_hold;

    assign ack_seen = request & ack_synced & ~ack_register;

    // Start an access once the previous acknowledge has fallen
    // The request falls at the edge that completes the access, so that a core reset that
    // waits for it reaches the registers only after that edge.
    always_ff @(posedge reg_clk) begin
        if (reg_reset) begin
            request <= 1'b0;
        end else if (ack_register) begin
            request <= 1'b0;
        end else if (reg_req & ~request & ~ack_synced & ~ack_register) begin
            request <= 1'b1;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (~request & ~ack_synced) begin
            hold_address <= reg_addr;
            hold_write <= reg_write;
            hold_data <= reg_wdata;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (reg_port_reset) begin
            ack_register <= 1'b0;
            rdata_register <= '0;
        end else begin
            ack_register <= ack_seen;
            rdata_register <= ack_seen ? read_hold : '0;
        end
    end

    assign reg_ack = ack_register;
    assign reg_rdata = rdata_register;

    // Crossing

    logic request_synced;
    logic core_ack;

    sgm_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(core_clk),
        .d(request),
        .q(request_synced)
    );

    sgm_sync #(
        .WIDTH(1)
    ) u_ack_sync (
        .clk(reg_clk),
        .d(core_ack),
        .q(ack_synced)
    );

    // Register side's reset in the core clock

    logic reg_reset_n_synced;

    sgm_sync #(
        .WIDTH(1)
    ) u_reg_reset_sync (
        .clk(core_clk),
        .d(reg_reset_n),
        .q(reg_reset_n_synced)
    );

    // Core side reset
    // A core reset waits while an acknowledge is on its way and the register side is out of
    // reset, so that the request is never served twice and no access completes while the
    // registers behind it are in reset. The minimum core reset covers this wait.

    logic core_reset;
    logic ack_in_flight;

    assign ack_in_flight = core_ack & request_synced & reg_reset_n_synced;
    assign core_reset = core_logic_reset & ~ack_in_flight;

    // Core side handshake

    logic request_taken;
    logic capture;
    logic access;
    logic [5:0] command_address;
    logic command_write;
    logic [31:0] command_data;

    assign capture = request_synced & ~request_taken;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            request_taken <= 1'b0;
            access <= 1'b0;
            core_ack <= 1'b0;
        end else begin
            request_taken <= request_synced;
            access <= capture;
            core_ack <= access | (core_ack & request_synced);
        end
    end

    // Take the held command while the synchronized request qualifies it
    always_ff @(posedge core_clk) begin
        if (capture) begin
            command_address <= hold_address;
            command_write <= hold_write;
            command_data <= hold_data;
        end
    end

    // Configuration

    logic write_access;
    logic enable_register;
    logic [4:0] p1_register;
    logic [4:0] p2_register;
    logic [31:0] cost_low;
    logic [31:0] cost_high;

    assign write_access = access & command_write;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            enable_register <= 1'b1;
            p1_register <= 5'd4;
            p2_register <= 5'd16;
            cost_low <= 32'h7654_3210;
            cost_high <= 32'hFEDC_BA98;
        end else if (write_access) begin
            if (command_address == ADDRESS_CONTROL) begin
                enable_register <= command_data[0];
            end
            if (command_address == ADDRESS_PENALTY) begin
                p1_register <= command_data[4:0];
                p2_register <= command_data[12:8];
            end
            if (command_address == ADDRESS_COST_LOW) begin
                cost_low <= command_data;
            end
            if (command_address == ADDRESS_COST_HIGH) begin
                cost_high <= command_data;
            end
        end
    end

    assign control_enable = enable_register;
    assign penalty_p1 = p1_register;
    assign penalty_p2 = p2_register;
    assign cost_table = {cost_high, cost_low};

    // Error counters

    logic errors_write;
    logic [3:0] error_event;
    logic [7:0] error_count [4];

    assign errors_write = write_access & (command_address == ADDRESS_ERRORS);
    assign error_event = {close_repeated, open_repeated, event_dropped, open_rejected};

    for (genvar field = 0; field < 4; field++) begin : g_error
        always_ff @(posedge core_clk) begin
            if (core_reset) begin
                error_count[field] <= '0;
            end else if (errors_write & (command_data[8*field +: 8] == 8'hFF)) begin
                error_count[field] <= '0;
            end else if (error_event[field] & (error_count[field] != 8'hFF)) begin
                error_count[field] <= error_count[field] + 8'd1;
            end
        end
    end

    // Completed regions

    logic [15:0] region_count;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            region_count <= '0;
        end else if (region_done) begin
            region_count <= region_count + 16'd1;
        end
    end

    // Read data, held until the request falls

    logic [31:0] read_value;

    always_comb begin
        case (command_address)
            ADDRESS_ID: read_value = IDENTITY;
            ADDRESS_CONTROL: read_value = {31'd0, enable_register};
            ADDRESS_PENALTY: read_value = {19'd0, p2_register, 3'd0, p1_register};
            ADDRESS_COST_LOW: read_value = cost_low;
            ADDRESS_COST_HIGH: read_value = cost_high;
            ADDRESS_STATUS: read_value = {14'd0, array_busy, clearing, 6'd0, slot_status};
            ADDRESS_ERRORS: read_value = {error_count[3], error_count[2], error_count[1], error_count[0]};
            ADDRESS_REGIONS: read_value = {16'd0, region_count};
            default: read_value = '0;
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (access) begin
            read_hold <= command_write ? '0 : read_value;
        end
    end

endmodule
