// Summing stage testbench

module spc_summing_tb #(
    parameter int ENGINE_COUNT = 6
);

    localparam int SAMPLES = 20000;

    logic                          clk = 1'b0;
    logic                          reset = 1'b1;
    logic                          sample_valid = 1'b0;
    logic [1:0]                    sample_path = 2'd0;
    logic [31:0]                   sample_data = 32'd0;
    logic [ENGINE_COUNT-1:0][17:0] prediction_i = '0;
    logic [ENGINE_COUNT-1:0][17:0] prediction_q = '0;
    logic [ENGINE_COUNT-1:0]       engine_enable = '0;
    logic                          smp_valid;
    logic [1:0]                    smp_tag;
    logic [31:0]                   smp_data;
    logic [15:0]                   residual_i;
    logic [15:0]                   residual_q;

    spc_summing #(.ENGINE_COUNT(ENGINE_COUNT)) dut (
        .clk           (clk),
        .reset         (reset),
        .sample_valid  (sample_valid),
        .sample_path   (sample_path),
        .sample_data   (sample_data),
        .prediction_i  (prediction_i),
        .prediction_q  (prediction_q),
        .engine_enable (engine_enable),
        .smp_valid     (smp_valid),
        .smp_tag       (smp_tag),
        .smp_data      (smp_data),
        .residual_i    (residual_i),
        .residual_q    (residual_q)
    );

    always #1 clk = ~clk;

    // Reference of one component
    function automatic logic [15:0] expected(input int sample, input logic [ENGINE_COUNT-1:0][17:0] predictions,
                                             input logic [ENGINE_COUNT-1:0] enables);
        longint s;
        longint r;
        s = 4 * longint'(sample);
        for (int e = 0; e < ENGINE_COUNT; e++) begin
            if (enables[e]) begin
                s = s - longint'($signed(predictions[e]));
            end
        end
        r = (s + 2) >>> 2;
        if (r > 32767) begin
            r = 32767;
        end
        if (r < -32767) begin
            r = -32767;
        end
        return 16'(r);
    endfunction

    // Draw a value, often at the extremes
    function automatic int draw_sample();
        logic signed [15:0] value;
        value = 16'($urandom());
        case ($urandom_range(0, 3))
            0: return 32767;
            1: return -32767;
            default: return value == -16'sd32768 ? 0 : int'(value);
        endcase
    endfunction

    function automatic logic [17:0] draw_prediction();
        case ($urandom_range(0, 4))
            0: return 18'h1ffff;
            1: return 18'h20000;
            2: return 18'($urandom_range(0, 7));
            default: return 18'($urandom());
        endcase
    endfunction

    // Expected outputs, in issue order
    logic [31:0] queue_data [$];
    logic [1:0]  queue_path [$];
    int          errors = 0;
    int          checked = 0;
    int          empty_cycles = 0;

    // Issue one sample per cycle at cycle 2 and its predictions one cycle later
    initial begin
        logic [ENGINE_COUNT-1:0][17:0] next_i;
        logic [ENGINE_COUNT-1:0][17:0] next_q;
        int                            x_i;
        int                            x_q;
        int                            previous_i;
        int                            previous_q;
        logic                          valid;
        logic                          previous_valid;
        logic [1:0]                    previous_path;
        logic [ENGINE_COUNT-1:0]       enables;

        $display("summing: reset");
        repeat (4) @(posedge clk);
        reset <= 1'b0;
        previous_valid = 1'b0;
        previous_i = 0;
        previous_q = 0;
        previous_path = 2'd0;
        enables = '1;
        $display("summing: %0d random samples", SAMPLES);
        for (int n = 0; n <= SAMPLES; n++) begin
            valid = n < SAMPLES && $urandom_range(0, 3) != 0;
            x_i = draw_sample();
            x_q = draw_sample();
            for (int e = 0; e < ENGINE_COUNT; e++) begin
                next_i[e] = draw_prediction();
                next_q[e] = draw_prediction();
            end
            @(posedge clk);
            sample_valid <= valid;
            sample_path <= 2'(n);
            sample_data <= valid ? {16'(x_i), 16'(x_q)} : 32'd0;
            prediction_i <= next_i;
            prediction_q <= next_q;
            if (n % 300 == 0) begin
                enables = ENGINE_COUNT'($urandom());
            end
            engine_enable <= enables;

            // The predictions of the previous sample meet the enables of this edge
            if (previous_valid) begin
                queue_data.push_back({expected(previous_i, next_i, enables),
                                      expected(previous_q, next_q, enables)});
                queue_path.push_back(previous_path);
            end
            previous_valid = valid;
            previous_i = x_i;
            previous_q = x_q;
            previous_path = 2'(n);
        end
        sample_valid <= 1'b0;
        repeat (10) @(posedge clk);
        if (queue_data.size() != 0) begin
            $error("summing: %0d samples never left", queue_data.size());
            errors++;
        end
        $display("summing: %0d samples checked, %0d empty cycles, %0d errors", checked, empty_cycles, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Compare the output port
    always @(posedge clk) begin
        if (!reset && smp_valid) begin
            if (queue_data.size() == 0) begin
                $error("summing: unexpected sample");
                errors++;
            end else begin
                if (smp_data !== queue_data[0] || smp_tag !== queue_path[0]) begin
                    $error("summing: got %h tag %0d, expected %h tag %0d", smp_data, smp_tag, queue_data[0], queue_path[0]);
                    errors++;
                end
                void'(queue_data.pop_front());
                void'(queue_path.pop_front());
                checked++;
            end
        end else if (!reset) begin
            empty_cycles++;
            if (smp_tag !== 2'd0 || smp_data !== 32'd0) begin
                $error("summing: output not zero while not valid");
                errors++;
            end
        end
    end

    // Stop a hung run
    initial begin
        #1000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
