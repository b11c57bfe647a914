// Register file and bus crossing

module spc_registers #(
    parameter int ENGINE_COUNT = 6
) (
    input  logic                    pclk,
    input  logic                    bus_reset,
    input  logic                    core_reset_bus,
    input  logic                    psel,
    input  logic                    penable,
    input  logic                    pwrite,
    input  logic [11:0]             paddr,
    input  logic [31:0]             pwdata,
    output logic [31:0]             prdata,
    output logic                    pready,
    output logic                    pslverr,

    input  logic                    clk,
    input  logic                    reset,

    input  logic [3:0]              locked,
    input  logic [3:0]              admitted,
    input  logic [1:0]              active_ref,
    input  logic                    running,
    input  logic [3:0]              deskew_error,
    input  logic [3:0]              overflow,
    input  logic [3:0]              parity_error,
    input  logic [3:0]              lock_lost,
    input  logic [3:0]              timeout,
    input  logic                    group_announce,

    output logic [3:0]              lane_enable,
    output logic [1:0]              ref_lane,
    output logic [11:0]             frame_length,
    output logic [6:0]              release_delay,
    output logic                    restart,

    input  logic [ENGINE_COUNT-1:0] engine_enable,
    input  logic                    mode_switch,
    input  logic                    clear_active,
    output logic                    load_request,
    output logic [4:0]              load_mode,
    output logic                    table_request,
    output logic                    table_write,
    output logic [7:0]              table_address,
    output logic [63:0]             table_write_data,
    input  logic [63:0]             table_read_data,
    input  logic                    table_done
);

    // Handshake levels and held words
    logic        request;
    logic [9:0]  hold_address;
    logic        hold_write;
    logic [31:0] hold_data;
    logic        acknowledge;
    logic [31:0] response_data;
    logic        response_error;

    // ---------------------------------------------------------------- bus side (pclk)

    logic acknowledge_bus;

    spc_sync u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_bus)
    );

    // Start only once the acknowledge of the last access is seen low, also after either reset
    logic start_bus;

    assign start_bus = psel & ~pready & ~request & ~acknowledge_bus & ~core_reset_bus;

    always_ff @(posedge pclk) begin
        if (bus_reset) begin
            request <= 1'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end else begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;

            if (request) begin
                if (core_reset_bus) begin
                    request <= 1'b0;
                    pready <= 1'b1;
                    pslverr <= 1'b1;
                end else if (acknowledge_bus) begin
                    request <= 1'b0;
                    pready <= 1'b1;
                    pslverr <= response_error;
                    prdata <= hold_write ? 32'd0 : response_data;
                end
            end else if (start_bus) begin
                request <= 1'b1;
            end else if (psel && penable && !pready && core_reset_bus) begin
                pready <= 1'b1;
                pslverr <= 1'b1;
            end
        end
    end

    // Ignore the byte offset
    logic [1:0] unused_byte_offset;

    assign unused_byte_offset = paddr[1:0];

    // Hold the access while the request is up
    always_ff @(posedge pclk) begin
        if (start_bus) begin
            hold_address <= paddr[11:2];
            hold_write <= pwrite;
            hold_data <= pwdata;
        end
    end

    // ---------------------------------------------------------------- core side (core_clk)

    logic request_core;

    spc_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_core)
    );

    logic        ready;
    logic        busy;
    logic        started;
    logic [9:0]  access_address;
    logic        access_write;
    logic [31:0] access_data;
    logic        start_core;
    logic        finish;

    assign start_core = ready & request_core & ~busy & ~acknowledge;

    // Decode
    logic access_table;
    logic access_register;
    logic select_mode;
    logic select_lanes;
    logic select_release;
    logic select_errors;
    logic write_mode;
    logic use_table;

    assign access_table = access_address[9];
    assign access_register = access_address[9:3] == 7'd0;
    assign select_mode = access_register && access_address[2:0] == 3'd1;
    assign select_lanes = access_register && access_address[2:0] == 3'd2;
    assign select_release = access_register && access_address[2:0] == 3'd3;
    assign select_errors = access_register && access_address[2:0] == 3'd5;
    assign write_mode = busy & ~started & access_write & select_mode;
    assign use_table = access_table & ~(access_write & ~access_address[0]);

    // A MODE write ends at the switch, a table word at its memory cycle, the rest at once
    always_comb begin
        if (access_write && select_mode) begin
            finish = busy & started & mode_switch;
        end else if (use_table) begin
            finish = busy & table_done;
        end else begin
            finish = busy;
        end
    end

    assign load_request = write_mode;
    assign load_mode = access_data[4:0];
    assign table_request = busy & use_table;
    assign table_write = access_write;
    assign table_address = access_address[8:1];

    // Run the handshake
    always_ff @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
            busy <= 1'b0;
            started <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (!request_core) begin
                ready <= 1'b1;
            end

            if (start_core) begin
                busy <= 1'b1;
                started <= 1'b0;
            end else if (finish) begin
                busy <= 1'b0;
                acknowledge <= 1'b1;
            end else if (busy) begin
                started <= 1'b1;
            end

            if (acknowledge && !request_core) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Take the held access, qualified by the synchronized request
    always_ff @(posedge clk) begin
        if (start_core) begin
            access_address <= hold_address;
            access_write <= hold_write;
            access_data <= hold_data;
        end
    end

    // Registers
    logic [4:0]  mode_number;
    logic        mode_loaded;
    logic [6:0]  release_value;
    logic [19:0] errors;
    logic [31:0] group_count;
    logic [31:0] mode_group;
    logic [31:0] table_holding;
    logic        perform_write;
    logic [19:0] error_events;
    logic [19:0] error_clear;

    assign perform_write = busy & ~started & access_write;
    assign error_events = {timeout, lock_lost, parity_error, overflow, deskew_error};
    assign error_clear = perform_write && select_errors ? access_data[19:0] : 20'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            mode_number <= 5'd0;
            mode_loaded <= 1'b0;
            lane_enable <= 4'd0;
            ref_lane <= 2'd0;
            frame_length <= 12'h100;
            release_value <= 7'h40;
            restart <= 1'b0;
            errors <= 20'd0;
            group_count <= 32'd0;
            mode_group <= 32'd0;
        end else begin
            restart <= 1'b0;

            if (perform_write && select_mode) begin
                mode_number <= access_data[4:0];
            end

            if (mode_switch) begin
                mode_loaded <= 1'b1;
                mode_group <= group_count;
            end

            // Change FRAME_LEN only while every lane was disabled
            if (perform_write && select_lanes) begin
                lane_enable <= access_data[3:0];
                ref_lane <= access_data[5:4];
                if (lane_enable == 4'd0) begin
                    frame_length <= access_data[27:16];
                end
                if (access_data[5:4] != ref_lane) begin
                    restart <= 1'b1;
                end
            end

            if (perform_write && select_release) begin
                release_value <= access_data[6:0];
                restart <= 1'b1;
            end

            // Let a new event win over a clear in the same cycle
            errors <= (errors & ~error_clear) | error_events;

            if (group_announce) begin
                group_count <= group_count + 32'd1;
            end
        end
    end

    assign release_delay = release_value < 7'd16 ? 7'd16 : release_value;

    // Load the low half of a table word
    always_ff @(posedge clk) begin
        if (perform_write && access_table && !access_address[0]) begin
            table_holding <= access_data;
        end
    end

    assign table_write_data = {access_data, table_holding};

    // Read mux
    logic [31:0] register_data;
    logic [7:0]  enables_in_force;

    assign enables_in_force = 8'(engine_enable);

    always_comb begin
        case (access_address[2:0])
            3'd0: register_data = {16'h5350, 8'h01, 4'(ENGINE_COUNT), 4'h4};
            3'd1: register_data = {23'd0, mode_loaded, 3'd0, mode_number};
            3'd2: register_data = {4'd0, frame_length, 10'd0, ref_lane, lane_enable};
            3'd3: register_data = {25'd0, release_value};
            3'd4: register_data = {8'd0, enables_in_force, 4'd0, clear_active, running, active_ref, admitted, locked};
            3'd5: register_data = {12'd0, errors};
            3'd6: register_data = group_count;
            default: register_data = mode_group;
        endcase
    end

    // Hold the response until the bus side has taken it
    // These flops have no reset, so a core reset during the acknowledge does not change what the bus side reads.
    always_ff @(posedge clk) begin
        if (finish) begin
            response_error <= ~access_table & ~access_register;
            if (access_write || !(access_table || access_register)) begin
                response_data <= 32'd0;
            end else if (access_table) begin
                response_data <= access_address[0] ? table_read_data[63:32] : table_read_data[31:0];
            end else begin
                response_data <= register_data;
            end
        end
    end

endmodule
