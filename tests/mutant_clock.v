// Core clock of the mutant miter

// Toggle the clock in every step, so that each step of a proof is half a clock cycle
module mutant_clock (
    input wire clk
);

    reg clk_before;
    reg started = 1'b0;

    always @($global_clock) begin
        clk_before <= clk;
        started <= 1'b1;
    end

    always @* begin
        if (started) begin
            assume (clk != clk_before);
        end
    end

endmodule
