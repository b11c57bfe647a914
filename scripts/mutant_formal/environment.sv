// Functional mode

module mutant_formal_environment (
    input logic scan_en,
    input logic test_mode
);

    always_comb begin
        assume (!scan_en);
        assume (!test_mode);
    end

endmodule

bind spc mutant_formal_environment u_environment (
    .scan_en   (scan_en),
    .test_mode (test_mode)
);
