// Check of the builder's keep arm, bound into the builder
//
// The builder's front registers keep their values while advance is low, and
// mutant 4 of the lane's draw inverts the leaf close flag in that arm.
// Asserted: after reset advance is high, so no lane clock edge takes the
// keep arm.
module builder_hold_arm_check (
    input logic reset,
    input logic advance
);
    always_comb if (!reset) assert (advance);
endmodule

bind amla_builder builder_hold_arm_check u_hold_arm_check (.reset(reset), .advance(advance));
