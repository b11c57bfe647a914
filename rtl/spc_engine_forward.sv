// Engine bank word forwarding

module spc_engine_forward (
    input  logic        clk,
    input  logic        reset,
    input  logic        pair,
    input  logic [6:0]  address_even,
    input  logic [6:0]  address_odd,
    input  logic [63:0] read_even,
    input  logic [63:0] read_odd,
    input  logic        write_enable,
    input  logic        write_pair,
    input  logic [6:0]  write_address_even,
    input  logic [6:0]  write_address_odd,
    input  logic [63:0] write_even,
    input  logic [63:0] write_odd,
    output logic [63:0] fetched_even,
    output logic [63:0] fetched_odd,
    output logic [63:0] base_even,
    output logic [63:0] base_odd,
    output logic        base_pair,
    output logic [6:0]  base_address_even,
    output logic [6:0]  base_address_odd
);

    // Keep the write of the last edge
    // The bank returns its old word on a read during a write, so the reader takes this copy.
    logic        written_enable;
    logic        written_pair;
    logic [6:0]  written_address_even;
    logic [6:0]  written_address_odd;
    logic [63:0] written_even;
    logic [63:0] written_odd;

    always_ff @(posedge clk) begin
        if (reset) begin
            written_enable <= 1'b0;
        end else begin
            written_enable <= write_enable;
        end
    end

    always_ff @(posedge clk) begin
        written_pair <= write_pair;
        written_address_even <= write_address_even;
        written_address_odd <= write_address_odd;
        written_even <= write_even;
        written_odd <= write_odd;
    end

    // Carry the addresses, stages 1 to 9
    logic       carried_pair [1:9];
    logic [6:0] carried_address_even [1:9];
    logic [6:0] carried_address_odd [1:9];

    always_ff @(posedge clk) begin
        carried_pair[1] <= pair;
        carried_address_even[1] <= address_even;
        carried_address_odd[1] <= address_odd;
        for (int k = 2; k < 10; k++) begin
            carried_pair[k] <= carried_pair[k - 1];
            carried_address_even[k] <= carried_address_even[k - 1];
            carried_address_odd[k] <= carried_address_odd[k - 1];
        end
    end

    // Stage 0 is the read itself
    logic       stage_pair [10];
    logic [6:0] stage_address_even [10];
    logic [6:0] stage_address_odd [10];

    always_comb begin
        stage_pair[0] = pair;
        stage_address_even[0] = address_even;
        stage_address_odd[0] = address_odd;
        for (int k = 1; k < 10; k++) begin
            stage_pair[k] = carried_pair[k];
            stage_address_even[k] = carried_address_even[k];
            stage_address_odd[k] = carried_address_odd[k];
        end
    end

    // Compare each stage with the write at its next edge and with the last one
    logic [9:0] write_hit_even;
    logic [9:0] write_hit_odd;
    logic [1:0] written_hit_even;
    logic [1:0] written_hit_odd;

    always_comb begin
        for (int k = 0; k < 10; k++) begin
            write_hit_even[k] = write_enable && write_pair == stage_pair[k]
                                && write_address_even == stage_address_even[k];
            write_hit_odd[k] = write_enable && write_pair == stage_pair[k]
                               && write_address_odd == stage_address_odd[k];
        end
        for (int k = 0; k < 2; k++) begin
            written_hit_even[k] = written_enable && written_pair == stage_pair[k]
                                  && written_address_even == stage_address_even[k];
            written_hit_odd[k] = written_enable && written_pair == stage_pair[k]
                                 && written_address_odd == stage_address_odd[k];
        end
    end

    // Register the words at edge r, then follow every write up to edge r + 9
    // Stage 1 stays the value at the read edge for the prediction, so the write at edge r + 1
    // is taken from the copy one stage later.
    logic [63:0] word_even [1:9];
    logic [63:0] word_odd [1:9];

    always_ff @(posedge clk) begin
        word_even[1] <= written_hit_even[0] ? written_even : read_even;
        word_odd[1] <= written_hit_odd[0] ? written_odd : read_odd;
        word_even[2] <= write_hit_even[1] ? write_even : written_hit_even[1] ? written_even : word_even[1];
        word_odd[2] <= write_hit_odd[1] ? write_odd : written_hit_odd[1] ? written_odd : word_odd[1];
        for (int k = 3; k < 10; k++) begin
            word_even[k] <= write_hit_even[k - 1] ? write_even : word_even[k - 1];
            word_odd[k] <= write_hit_odd[k - 1] ? write_odd : word_odd[k - 1];
        end
    end

    assign fetched_even = word_even[1];
    assign fetched_odd = word_odd[1];

    // Take the write at edge r + 10 last
    assign base_even = write_hit_even[9] ? write_even : word_even[9];
    assign base_odd = write_hit_odd[9] ? write_odd : word_odd[9];
    assign base_pair = stage_pair[9];
    assign base_address_even = stage_address_even[9];
    assign base_address_odd = stage_address_odd[9];

endmodule
