// Child planes in the parent frame
module amla_child_planes (
    input  logic [59:0] box,
    input  logic [29:0] origin,
    input  logic [5:0]  exponents,
    output logic [47:0] planes
);

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
        logic [9:0] low_offset;
        logic [9:0] high_offset;
        logic [1:0] exponent;

        // Truncate both planes; the decoder adds one step to the maximum
        assign low_offset  = box[20 * axis +: 10] - origin[10 * axis +: 10];
        assign high_offset = box[20 * axis + 10 +: 10] - origin[10 * axis +: 10];
        assign exponent    = exponents[2 * axis +: 2];

        assign planes[16 * axis +: 8]     = 8'(low_offset >> exponent);
        assign planes[16 * axis + 8 +: 8] = 8'(high_offset >> exponent);
    end

endmodule
