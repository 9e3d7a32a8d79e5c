// Proof top: sorter stage 6 against its copy with mutant 103
module survivor_miter #(
    parameter int LEVEL = 6
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        in_valid,
    input  logic [38:0] in_entry
);

    logic        grade_valid;
    logic [38:0] grade_entry;
    logic        mutant_valid;
    logic [38:0] mutant_entry;

    amla_sort_stage_memory #(
        .LEVEL (LEVEL)
    ) u_grade (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (in_valid),
        .in_entry  (in_entry),
        .out_valid (grade_valid),
        .out_entry (grade_entry)
    );

    mutant_amla_sort_stage_memory #(
        .LEVEL (LEVEL)
    ) u_mutant (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (in_valid),
        .in_entry  (in_entry),
        .out_valid (mutant_valid),
        .out_entry (mutant_entry)
    );

    // Reset in the first cycle, then free
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (reset);
        end
    end

    // Compare the outputs
    always_comb begin
        if (started) begin
            assert (grade_valid == mutant_valid);
            assert (grade_entry == mutant_entry);
        end
    end

    // Relate the two copies' registers
    // These lemmas make the induction step hold. The mutant's second_pending
    // can differ only after a reset, while nothing is written, and the rows
    // that it then loads are dead until a write sets them: second_row while
    // at most one entry is written, first_row while none is, and the read
    // address while no read is enabled.
    always_comb begin
        if (started) begin
            for (int q = 0; q < 2; q++) begin
                assert (u_grade.head_valid[q] == u_mutant.head_valid[q]);
                assert (u_grade.next_valid[q] == u_mutant.next_valid[q]);
                assert (u_grade.third_valid[q] == u_mutant.third_valid[q]);
                assert (u_grade.next_pending[q] == u_mutant.next_pending[q]);
                assert (u_grade.third_fetch[q] == u_mutant.third_fetch[q]);
                assert (u_grade.third_pending[q] == u_mutant.third_pending[q]);
                assert (u_grade.head[q] == u_mutant.head[q]);
                assert (u_grade.next[q] == u_mutant.next[q]);
                assert (u_grade.third[q] == u_mutant.third[q]);
                assert (u_grade.held_first[q] == u_mutant.held_first[q]);
                assert (u_grade.held_second[q] == u_mutant.held_second[q]);
                assert (u_grade.held_first_row[q] == u_mutant.held_first_row[q]);
                assert (u_grade.held_second_row[q] == u_mutant.held_second_row[q]);
                assert (u_grade.held_count[q] == u_mutant.held_count[q]);
                assert (u_grade.written[q] == u_mutant.written[q]);
                assert (u_grade.first_pending[q] == u_mutant.first_pending[q]);
                assert (u_grade.second_fetch[q] == u_mutant.second_fetch[q]);
                assert (u_grade.second_pending[q] == u_mutant.second_pending[q]
                        || (u_grade.written[q] == '0 && !u_grade.first_pending[q]));
                assert (u_grade.second_row[q] == u_mutant.second_row[q] || u_grade.written[q] <= 1);
                assert (u_grade.first_row[q] == u_mutant.first_row[q] || u_grade.written[q] == '0);
            end

            assert (u_grade.read_enable == u_mutant.read_enable);
            assert (u_grade.read_address == u_mutant.read_address || !u_grade.read_enable);
            assert (u_grade.read_data == u_mutant.read_data);
            assert (u_grade.free == u_mutant.free);
            for (int row = 0; row < (1 << LEVEL); row++) begin
                assert (u_grade.g_rows_64.u_memory.u_macro.mem[row]
                        == u_mutant.g_rows_64.u_memory.u_macro.mem[row]);
            end

            assert (u_grade.u_control.position == u_mutant.u_control.position);
            assert (u_grade.u_control.a_only_in == u_mutant.u_control.a_only_in);
            assert (u_grade.u_control.a_only_out == u_mutant.u_control.a_only_out);
            assert (u_grade.u_control.b_waiting == u_mutant.u_control.b_waiting);
            assert (u_grade.u_control.count_match == u_mutant.u_control.count_match);
            assert (u_grade.u_control.a_done == u_mutant.u_control.a_done);
            assert (u_grade.u_control.b_done == u_mutant.u_control.b_done);
            assert (u_grade.u_control.b_started == u_mutant.u_control.b_started);
            assert (u_grade.u_control.pair_chunk_end == u_mutant.u_control.pair_chunk_end);
            assert (u_grade.u_control.out_valid == u_mutant.u_control.out_valid);
            assert (u_grade.u_control.out_entry == u_mutant.u_control.out_entry);
        end
    end

endmodule
