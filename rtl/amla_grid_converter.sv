// FP32 to grid integer
module amla_grid_converter #(
    parameter bit NAN_FLAG = 1'b1
) (
    input  logic               clk,
    input  logic [31:0]        value,
    input  logic [7:0]         exponent,
    input  logic               load,
    output logic signed [31:0] grid,
    output logic               nan
);

    // Decode stage
    logic        sign;
    logic [7:0]  biased;
    logic [22:0] fraction;
    logic signed [9:0] scale;

    assign sign     = value[31];
    assign biased   = value[30:23];
    assign fraction = value[22:0];

    // Integer bits above the binary point of 1.m, minus one: e - 127 + 10 - E
    assign scale = $signed({2'b00, biased}) - $signed({{2{exponent[7]}}, exponent}) - 10'sd117;

    logic        decode_sign;
    logic [22:0] decode_fraction;
    logic [4:0]  decode_shift;
    logic        decode_zero;
    logic        decode_nan;
    logic        decode_saturate;
    logic        decode_small;

    always_ff @(posedge clk) begin
        decode_sign     <= sign;
        decode_fraction <= fraction;
        decode_shift    <= scale[4:0];
        decode_zero     <= biased == 8'd0;
        decode_nan      <= biased == 8'hFF && fraction != 23'd0;
        decode_saturate <= biased == 8'hFF || (!scale[9] && scale >= 10'sd31);
        decode_small    <= biased != 8'hFF && scale[9];
    end

    // Shift stage
    logic [53:0] shifted;
    assign shifted = {30'd0, 1'b1, decode_fraction} << decode_shift;

    logic [30:0] shift_integer;
    logic        shift_inexact;
    logic        shift_sign;
    logic        shift_zero;
    logic        shift_nan;
    logic        shift_saturate;
    logic        shift_small;

    always_ff @(posedge clk) begin
        shift_integer  <= shifted[53:23];
        shift_inexact  <= shifted[22:0] != 23'd0;
        shift_sign     <= decode_sign;
        shift_zero     <= decode_zero;
        shift_nan      <= decode_nan;
        shift_saturate <= decode_saturate;
        shift_small    <= decode_small;
    end

    // Round toward minus infinity
    logic [31:0] negative;
    logic [31:0] result;

    assign negative = ~{1'b0, shift_integer} + {31'd0, !shift_inexact};

    always_comb begin
        if (shift_zero || shift_nan) begin
            result = 32'd0;
        end else if (shift_saturate) begin
            result = shift_sign ? 32'h8000_0000 : 32'h7FFF_FFFF;
        end else if (shift_small) begin
            result = shift_sign ? 32'hFFFF_FFFF : 32'd0;
        end else if (shift_sign) begin
            result = negative;
        end else begin
            result = {1'b0, shift_integer};
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            grid <= result;
        end
    end

    // Keep the NaN flag only where it is used; a NaN origin needs none because its grid value is 0
    if (NAN_FLAG) begin : g_nan
        always_ff @(posedge clk) begin
            if (load) begin
                nan <= shift_nan;
            end
        end
    end else begin : g_no_nan
        assign nan = 1'b0;
    end

endmodule
