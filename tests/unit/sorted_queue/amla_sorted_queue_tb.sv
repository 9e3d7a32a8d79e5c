// Sorted-entry queue testbench

module amla_sorted_queue_tb;

    localparam int DEPTH = 128;
    localparam int ERROR_LIMIT = 10;
    localparam int FILL_TIMEOUT = 400;
    localparam int FILL_HOLD = 16;

    logic clk;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    logic        reset;
    logic        offer;
    logic        in_valid;
    logic [38:0] in_entry;
    logic        take;
    logic        out_valid;
    logic [38:0] out_entry;
    logic [7:0]  used;

    amla_sorted_queue dut (
        .clk       (clk),
        .reset     (reset),
        .offer     (offer),
        .in_valid  (in_valid),
        .in_entry  (in_entry),
        .take      (take),
        .out_valid (out_valid),
        .out_entry (out_entry),
        .used      (used)
    );

    // Random numbers of the bench's own, so that a seed gives the same run in every simulator
    longint unsigned random_state;

    function automatic int unsigned random_word();
        longint unsigned mixed;
        random_state += 64'h9e3779b97f4a7c15;
        mixed = random_state;
        mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
        mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
        return 32'(mixed ^ (mixed >> 31));
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        return random_word() % limit;
    endfunction

    function automatic bit chance(int unsigned percent);
        return random_below(100) < percent;
    endfunction

    // Entries carry a serial number in their low bits, so that every entry is distinct
    int unsigned serial = 0;

    function automatic logic [38:0] new_entry();
        serial++;
        return {15'(random_word()), 24'(serial)};
    endfunction

    // Phases of the run
    typedef enum int {
        PHASE_RANDOM,
        PHASE_TAKING,
        PHASE_HELD,
        PHASE_ALTERNATE,
        PHASE_STOPPED,
        PHASE_FILL,
        PHASE_RESET
    } phase_t;

    typedef enum int {
        FILL_UP,
        FILL_FULL,
        FILL_BUSY,
        FILL_DRAIN
    } fill_step_t;

    phase_t      phase;
    int          phase_left = 0;
    int          phase_number = 0;
    int          phase_counts [7] = '{default: 0};
    int unsigned take_percent;
    int unsigned valid_percent;
    int unsigned stop_percent;
    int          held_left;
    fill_step_t  fill_step;
    int          fill_cycles;
    int          drain_entries;
    int          drain_cycles;
    int          reset_left = 0;
    bit          finishing = 1'b0;

    // Sorter side: the output holds until it is offered, and run follows the room rule
    logic        shown_valid = 1'b0;
    logic [38:0] shown_entry = '0;
    logic        run = 1'b1;

    // Reference model and bookkeeping
    logic [38:0] waiting [$];
    int          cycle = 0;
    int          errors = 0;
    string       first_error = "";
    int          offered = 0;
    int          taken = 0;
    int          passed_through = 0;
    int          dropped = 0;
    int          most_used = 0;
    int          fills = 0;
    int          resets = 0;
    int          taking_edges = 0;
    logic        sampled_valid;
    logic [7:0]  sampled_used;

    function automatic void fail(string message);
        string line;
        line = $sformatf("cycle %0d (time %0t): %s", cycle, $time, message);
        errors++;
        if (errors == 1) begin
            first_error = line;
        end
        if (errors <= ERROR_LIMIT) begin
            $display("queue: ERROR %s", line);
        end
    endfunction

    // Start a phase with its rates
    function automatic void start_phase(phase_t next);
        phase = next;
        phase_number++;
        phase_counts[next]++;
        phase_left = 50 + int'(random_below(550));
        take_percent = random_below(101);
        valid_percent = 20 + random_below(81);
        stop_percent = random_below(4) == 0 ? random_below(40) : 0;
        case (next)
            PHASE_TAKING: begin
                take_percent = 100;
            end
            PHASE_HELD: begin
                held_left = 20 + int'(random_below(380));
                phase_left = held_left + 50 + int'(random_below(300));
                take_percent = 60 + random_below(41);
            end
            PHASE_ALTERNATE: begin
                valid_percent = 100;
                stop_percent = 0;
            end
            PHASE_STOPPED: begin
                stop_percent = 100;
                phase_left = 10 + int'(random_below(200));
            end
            PHASE_FILL: begin
                fill_step = FILL_UP;
                fill_cycles = 0;
                valid_percent = 100;
                stop_percent = 0;
                phase_left = 1;
            end
            PHASE_RESET: begin
                reset_left = 1 + int'(random_below(3));
                phase_left = reset_left;
            end
            default: begin
            end
        endcase
    endfunction

    // Choose the next phase, with the fill and a reset in mid-traffic early in every run
    function automatic void choose_phase();
        int unsigned pick;
        if (phase_number == 1) begin
            start_phase(PHASE_FILL);
            return;
        end
        if (phase_number == 2) begin
            start_phase(PHASE_HELD);
            return;
        end
        if (phase_number == 3) begin
            start_phase(PHASE_RESET);
            return;
        end
        pick = random_below(100);
        if (pick < 30) begin
            start_phase(PHASE_RANDOM);
        end else if (pick < 48) begin
            start_phase(PHASE_TAKING);
        end else if (pick < 63) begin
            start_phase(PHASE_HELD);
        end else if (pick < 78) begin
            start_phase(PHASE_ALTERNATE);
        end else if (pick < 88) begin
            start_phase(PHASE_STOPPED);
        end else if (pick < 96) begin
            start_phase(PHASE_FILL);
        end else if (waiting.size() != 0) begin
            start_phase(PHASE_RESET);
        end else begin
            start_phase(PHASE_RANDOM);
        end
    endfunction

    // Drive the inputs of one cycle
    function automatic void drive();
        if (finishing) begin
            reset = 1'b0;
            valid_percent = 0;
            stop_percent = 0;
            take = 1'b1;
        end else begin
            if (phase_left == 0) begin
                choose_phase();
            end
            reset = reset_left != 0;
            case (phase)
                PHASE_HELD: begin
                    take = held_left == 0 && chance(take_percent);
                end
                PHASE_ALTERNATE: begin
                    take = cycle % 2 == 0;
                end
                PHASE_FILL: begin
                    take = fill_step == FILL_BUSY || fill_step == FILL_DRAIN;
                    valid_percent = fill_step == FILL_DRAIN ? 0 : 100;
                end
                default: begin
                    take = chance(take_percent);
                end
            endcase
        end

        // Drive the sorter side, whose output is random while the queue is in reset
        offer = run;
        if (reset) begin
            in_valid = random_below(2) == 0;
            in_entry = 39'({random_word(), random_word()});
        end else begin
            in_valid = shown_valid;
            in_entry = shown_entry;
        end
    endfunction

    // Compare the outputs with the reference model
    function automatic void check();
        sampled_valid = out_valid;
        sampled_used = used;
        if ($isunknown(out_valid) || $isunknown(used)) begin
            fail($sformatf("out_valid %b or used %h unknown", out_valid, used));
            return;
        end
        if (int'(used) != waiting.size()) begin
            fail($sformatf("used is %0d with %0d entries waiting", used, waiting.size()));
        end
        if (int'(used) > DEPTH) begin
            fail($sformatf("used is %0d, more than %0d", used, DEPTH));
        end
        if (waiting.size() > DEPTH) begin
            fail($sformatf("%0d entries wait, more than %0d", waiting.size(), DEPTH));
        end
        if (waiting.size() > most_used) begin
            most_used = waiting.size();
        end

        if (waiting.size() != 0) begin
            if (!out_valid) begin
                fail($sformatf("out_valid low with %0d entries waiting, %0d edges after the builder last stopped",
                               waiting.size(), taking_edges));
            end else if (out_entry !== waiting[0]) begin
                fail($sformatf("out_entry %h, oldest waiting entry %h", out_entry, waiting[0]));
            end
        end else if (offer && in_valid) begin
            if (!out_valid) begin
                fail($sformatf("out_valid low while entry %h is offered to an empty queue", in_entry));
            end else if (out_entry !== in_entry) begin
                fail($sformatf("out_entry %h, offered entry %h passing through", out_entry, in_entry));
            end
        end else if (out_valid) begin
            fail($sformatf("out_valid high with no entry waiting or offered (out_entry %h)", out_entry));
        end
    endfunction

    // Follow the edge: entries taken and offered, the sorter's next output and run
    function automatic void step();
        bit passing;
        bit had_waiting;
        if (reset) begin
            dropped += waiting.size();
            waiting.delete();
            run = 1'b1;
            taking_edges = 0;
            reset_left--;
            phase_left--;
            if (reset_left == 0) begin
                resets++;
                shown_valid = 1'b1;
                shown_entry = new_entry();
            end
            return;
        end

        passing = 1'b0;
        had_waiting = waiting.size() != 0;
        if (take && sampled_valid) begin
            taken++;
            if (waiting.size() != 0) begin
                void'(waiting.pop_front());
            end else begin
                passing = 1'b1;
                passed_through++;
            end
        end
        if (offer && in_valid) begin
            offered++;
            if (!passing) begin
                waiting.push_back(in_entry);
            end
        end
        taking_edges = take ? taking_edges + 1 : 0;

        if (offer) begin
            shown_valid = chance(valid_percent);
            if (shown_valid) begin
                shown_entry = new_entry();
            end
        end
        if ($isunknown(sampled_used)) begin
            run = 1'b0;
        end else begin
            run = int'(sampled_used) + int'(offer) + 1 <= DEPTH && !chance(stop_percent);
        end

        if (finishing) begin
            return;
        end
        if (phase == PHASE_HELD && held_left != 0) begin
            held_left--;
        end
        if (phase == PHASE_FILL) begin
            step_fill(had_waiting, had_waiting && take && sampled_valid);
        end else begin
            phase_left--;
        end
    endfunction

    // Fill to the depth with the builder held, keep it full, then drain at full rate
    function automatic void step_fill(bit had_waiting, bit from_queue);
        fill_cycles++;
        case (fill_step)
            FILL_UP: begin
                if (sampled_used == 8'(DEPTH)) begin
                    fills++;
                    $display("queue: cycle %0d: filled to %0d entries in %0d cycles", cycle, DEPTH, fill_cycles);
                    fill_step = FILL_FULL;
                    fill_cycles = 0;
                end else if (fill_cycles == FILL_TIMEOUT) begin
                    fail($sformatf("used stayed at %0d after %0d cycles of filling", sampled_used, FILL_TIMEOUT));
                    phase_left = 0;
                end
            end
            FILL_FULL: begin
                if (fill_cycles == FILL_HOLD) begin
                    fill_step = chance(50) ? FILL_BUSY : FILL_DRAIN;
                    fill_cycles = 0;
                    drain_entries = 0;
                    drain_cycles = 0;
                end
            end
            FILL_BUSY: begin
                if (fill_cycles == 2 * DEPTH) begin
                    fill_step = FILL_DRAIN;
                    fill_cycles = 0;
                    drain_entries = 0;
                    drain_cycles = 0;
                end
            end
            FILL_DRAIN: begin
                drain_cycles += int'(had_waiting);
                drain_entries += int'(from_queue);
                if (waiting.size() == 0 && !shown_valid) begin
                    $display("queue: cycle %0d: drained %0d waiting entries at full rate in %0d cycles", cycle,
                             drain_entries, drain_cycles);
                    phase_left = 0;
                end
            end
        endcase
    endfunction

    int cycles;
    int seed;
    int report_every;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 200000;
        end
        random_state = 64'(seed) * 64'h2545f4914f6cdd1d;
        report_every = cycles / 4;
        $display("queue: seed %0d, %0d cycles, depth %0d", seed, cycles, DEPTH);

        // Reset
        reset = 1'b1;
        offer = 1'b1;
        in_valid = 1'b0;
        in_entry = '0;
        take = 1'b0;
        reset_left = 4;
        phase = PHASE_RESET;
        phase_left = 4;
        phase_number = 1;

        // Run the phases
        for (cycle = 0; cycle < cycles && errors < ERROR_LIMIT; cycle++) begin
            @(negedge clk);
            drive();
            #2;
            if (!reset) begin
                check();
            end
            @(posedge clk);
            step();
            if ((cycle + 1) % report_every == 0) begin
                $display("queue: %0d cycles, %0d phases, %0d offered, %0d taken, %0d waiting, %0d errors",
                         cycle + 1, phase_number, offered, taken, waiting.size(), errors);
            end
        end

        // Drain what is left
        finishing = 1'b1;
        for (int extra = 0; extra < 4 * DEPTH && errors < ERROR_LIMIT; extra++) begin
            @(negedge clk);
            drive();
            #2;
            check();
            @(posedge clk);
            step();
            cycle++;
        end
        if (errors == 0 && (waiting.size() != 0 || shown_valid)) begin
            fail($sformatf("%0d entries still waiting after the final drain", waiting.size()));
        end
        if (errors == 0 && offered != taken + dropped) begin
            fail($sformatf("%0d entries offered, %0d taken, %0d dropped by resets", offered, taken, dropped));
        end
        if (errors == 0 && fills == 0) begin
            fail("the queue never filled");
        end

        $display("queue: %0d entries offered, %0d taken, %0d passed straight through, %0d dropped by %0d resets",
                 offered, taken, passed_through, dropped, resets);
        $display("queue: at most %0d entries waiting, filled to %0d %0d times", most_used, DEPTH, fills);
        $display("queue: phases random %0d, taking %0d, held %0d, alternate %0d, stopped %0d, fill %0d, reset %0d",
                 phase_counts[PHASE_RANDOM], phase_counts[PHASE_TAKING], phase_counts[PHASE_HELD],
                 phase_counts[PHASE_ALTERNATE], phase_counts[PHASE_STOPPED], phase_counts[PHASE_FILL],
                 phase_counts[PHASE_RESET]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s (%0d errors)", first_error, errors);
            $error("sorted-entry queue testbench found %0d errors", errors);
        end
        $finish;
    end

endmodule
