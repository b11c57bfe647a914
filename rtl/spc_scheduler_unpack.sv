// Slot word check and unpack

module spc_scheduler_unpack (
    input  logic            core_clk,
    input  logic            reset,
    input  logic            slot_active,
    input  logic [1:0]      slot_path,
    input  logic [11:0]     slot_frame,
    input  logic            slot_group_first,
    input  logic            slot_taken,
    input  logic [3:0][45:0] lane_read_data,
    output logic            sample_valid,
    output logic [1:0]      sample_path,
    output logic            sample_slot,
    output logic [31:0]     sample_data,
    output logic [3:0]      check_fail,
    output logic [3:0]      parity_error,
    output logic            draining
);

    logic        read_valid;
    logic [1:0]  read_path;
    logic [11:0] read_frame;
    logic        read_first;
    logic        read_taken;

    logic        word_valid;
    logic [1:0]  word_path;
    logic [11:0] word_frame;
    logic        word_first;
    logic        word_taken;
    logic [45:0] word;

    logic        identity_ok;
    logic        parity_ok;
    logic        issue;

    // Cycle 0, buffer read
    always_ff @(posedge core_clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            read_taken <= 1'b0;
        end else begin
            read_valid <= slot_active;
            read_taken <= slot_taken;
        end
    end

    always_ff @(posedge core_clk) begin
        read_path  <= slot_path;
        read_frame <= slot_frame;
        read_first <= slot_group_first;
    end

    // Cycle 1, word registered
    always_ff @(posedge core_clk) begin
        if (reset) begin
            word_valid <= 1'b0;
            word_taken <= 1'b0;
        end else begin
            word_valid <= read_valid;
            word_taken <= read_taken;
        end
    end

    always_ff @(posedge core_clk) begin
        word_path  <= read_path;
        word_frame <= read_frame;
        word_first <= read_first;
        word       <= lane_read_data[read_path];
    end

    // Cycle 2, check and unpack
    assign identity_ok = word[43:32] == word_frame && word[44] == word_first;
    assign parity_ok   = !(^word);
    assign issue       = word_taken && identity_ok;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            sample_valid <= 1'b0;
            sample_path  <= 2'd0;
            sample_slot  <= 1'b0;
            sample_data  <= 32'd0;
            check_fail   <= 4'd0;
            parity_error <= 4'd0;
        end else begin
            sample_valid <= issue;
            sample_path  <= word_valid ? word_path : 2'd0;
            sample_slot  <= word_valid;
            sample_data  <= issue ? word[31:0] : 32'd0;
            check_fail   <= (word_taken && !identity_ok) ? 4'b0001 << word_path : 4'd0;
            parity_error <= (word_taken && !parity_ok) ? 4'b0001 << word_path : 4'd0;
        end
    end

    assign draining = read_valid || word_valid;

endmodule
