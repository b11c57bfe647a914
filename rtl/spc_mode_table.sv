// Mode table, mode load and clear sequencer

module spc_mode_table #(
    parameter int ENGINE_COUNT = 6
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic                          group_announce,

    input  logic                          load_request,
    input  logic [4:0]                    load_mode,

    input  logic                          table_request,
    input  logic                          table_write,
    input  logic [7:0]                    table_address,
    input  logic [63:0]                   table_write_data,
    output logic [63:0]                   table_read_data,
    output logic                          table_done,

    output logic [ENGINE_COUNT-1:0]       engine_enable,
    output logic [ENGINE_COUNT-1:0][39:0] engine_frequency,
    output logic [ENGINE_COUNT-1:0][4:0]  engine_kp,
    output logic [ENGINE_COUNT-1:0][4:0]  engine_ki,
    output logic [ENGINE_COUNT-1:0][3:0]  engine_mu,
    output logic                          mode_switch,

    output logic                          clear_active,
    output logic                          clear_write,
    output logic [6:0]                    clear_address
);

    // Memory port registers
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_read_data;

    spc_ram_256x64 u_ram (
        .clk          (clk),
        .enable       (ram_enable),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (ram_write_data),
        .read_data    (ram_read_data)
    );

    assign table_read_data = ram_read_data;

    // Load and register access state
    logic       loading;
    logic [2:0] read_index;
    logic       fetch_valid;
    logic [2:0] fetch_index;
    logic       waiting;
    logic       load_open;
    logic [3:0] load_timer;
    logic       table_busy;
    logic       table_accept;

    // Hold a register access off while a load has the port. Both come from the register bus, which keeps a
    // MODE write open until the switch, so in practice they never meet.
    assign table_accept = table_request & ~table_busy & ~table_done & ~loading & ~load_request;

    // Switch at the next announced group, or at the 16th edge after the load
    assign mode_switch = waiting & (group_announce | load_timer == 4'd15);

    // Drive the memory port
    always_ff @(posedge clk) begin
        if (reset) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            ram_address <= 8'd0;
            ram_write_data <= 64'd0;
            loading <= 1'b0;
            read_index <= 3'd0;
            table_busy <= 1'b0;
            table_done <= 1'b0;
        end else begin
            table_busy <= table_accept;
            table_done <= table_busy;

            if (load_request) begin
                loading <= 1'b1;
                read_index <= 3'd0;
                ram_enable <= 1'b1;
                ram_write <= 1'b0;
                ram_address <= {load_mode, 3'd0};
            end else if (loading) begin
                if (read_index == 3'd7) begin
                    loading <= 1'b0;
                    ram_enable <= 1'b0;
                end else begin
                    read_index <= read_index + 3'd1;
                    ram_address[2:0] <= read_index + 3'd1;
                end
            end else if (table_accept) begin
                ram_enable <= 1'b1;
                ram_write <= table_write;
                ram_address <= table_address;
                ram_write_data <= table_write_data;
            end else begin
                ram_enable <= 1'b0;
                ram_write <= 1'b0;
            end
        end
    end

    // Track the words of a load
    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
            fetch_index <= 3'd0;
            waiting <= 1'b0;
            load_open <= 1'b0;
            load_timer <= 4'd0;
        end else begin
            fetch_valid <= loading;
            fetch_index <= read_index;

            if (load_request) begin
                load_open <= 1'b1;
                load_timer <= 4'd0;
            end else if (mode_switch) begin
                load_open <= 1'b0;
            end else if (load_open) begin
                load_timer <= load_timer + 4'd1;
            end

            if (load_request | mode_switch) begin
                waiting <= 1'b0;
            end else if (fetch_valid && fetch_index == 3'd7) begin
                waiting <= 1'b1;
            end
        end
    end

    // Collect the loaded settings
    logic [ENGINE_COUNT-1:0]       pending_enable;
    logic [ENGINE_COUNT-1:0][39:0] pending_frequency;
    logic [ENGINE_COUNT-1:0][4:0]  pending_kp;
    logic [ENGINE_COUNT-1:0][4:0]  pending_ki;
    logic [ENGINE_COUNT-1:0][3:0]  pending_mu;

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENGINE_COUNT; e++) begin
            if (fetch_valid && fetch_index == 3'(e)) begin
                pending_frequency[e] <= ram_read_data[39:0];
                pending_kp[e] <= ram_read_data[44:40];
                pending_ki[e] <= ram_read_data[49:45];
                pending_mu[e] <= ram_read_data[53:50];
                pending_enable[e] <= ram_read_data[54];
            end
        end
    end

    // Apply the settings at the switch edge
    always_ff @(posedge clk) begin
        if (reset) begin
            engine_enable <= '0;
            engine_frequency <= '0;
            engine_kp <= '0;
            engine_ki <= '0;
            engine_mu <= '0;
        end else if (mode_switch) begin
            engine_enable <= pending_enable;
            engine_frequency <= pending_frequency;
            engine_kp <= pending_kp;
            engine_ki <= pending_ki;
            engine_mu <= pending_mu;
        end
    end

    // Clear every bank address after reset and after each switch
    // Reset holds the first write at address 0, so the reset clear runs its 128 writes from the first edge
    // after release. A switch during a clear restarts it from address 0.
    always_ff @(posedge clk) begin
        if (reset) begin
            clear_write <= 1'b1;
            clear_address <= 7'd0;
        end else if (mode_switch) begin
            clear_write <= 1'b1;
            clear_address <= 7'd0;
        end else if (clear_write) begin
            clear_address <= clear_address + 7'd1;
            if (clear_address == 7'd127) begin
                clear_write <= 1'b0;
            end
        end
    end

    assign clear_active = clear_write;

endmodule
