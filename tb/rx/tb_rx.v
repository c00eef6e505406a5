`timescale 1ps/1ps

module tb_rx;

    wire    cluster_done, hud_done, loop_done, seed_done, early_done, late_done, full_done;
    wire    budget_done, faults_done, hud_budget_done, width_done, train_done, train_hud_done;

    // +cluster, +hud, +loopback, +skew_seed11, +skew_early, +skew_late, +skew_budget,
    // +pattern_faults, +budget_hud, +train_budget and +train_hud pick benches, all run without
    // any. +full_size and +full_width run only when asked for
    reg run_cluster, run_hud, run_loop, run_seed, run_early, run_late, run_full;
    reg run_budget, run_faults, run_hud_budget, run_width, run_train, run_train_hud;

    initial begin
        run_cluster = $test$plusargs("cluster");
        run_hud     = $test$plusargs("hud");
        run_loop    = $test$plusargs("loopback");
        run_seed    = $test$plusargs("skew_seed11");
        run_early   = $test$plusargs("skew_early");
        run_late    = $test$plusargs("skew_late");
        run_full    = $test$plusargs("full_size");
        run_budget  = $test$plusargs("skew_budget");
        run_faults  = $test$plusargs("pattern_faults");
        run_hud_budget = $test$plusargs("budget_hud");
        run_width   = $test$plusargs("full_width");
        run_train   = $test$plusargs("train_budget");
        run_train_hud = $test$plusargs("train_hud");
        if (!run_cluster && !run_hud && !run_loop && !run_seed && !run_early && !run_late && !run_full &&
            !run_budget && !run_faults && !run_hud_budget && !run_width && !run_train && !run_train_hud) begin
            run_cluster = 1'b1;
            run_hud     = 1'b1;
            run_loop    = 1'b1;
            run_seed    = 1'b1;
            run_early   = 1'b1;
            run_late    = 1'b1;
            run_budget  = 1'b1;
            run_faults  = 1'b1;
            run_hud_budget = 1'b1;
            run_train   = 1'b1;
            run_train_hud = 1'b1;
        end
    end
    integer cluster_passed, cluster_failed;
    integer hud_passed, hud_failed;
    integer loop_passed, loop_failed;
    integer seed_passed, seed_failed;
    integer early_passed, early_failed;
    integer late_passed, late_failed;
    integer full_passed, full_failed;
    integer budget_passed, budget_failed;
    integer faults_passed, faults_failed;
    integer hud_budget_passed, hud_budget_failed;
    integer width_passed, width_failed;
    integer train_passed, train_failed;
    integer train_hud_passed, train_hud_failed;

    rx_bench #(
        .NAME("cluster"), .DUAL(1), .LOOPBACK(0),
        .H_ACTIVE(128), .H_TOTAL(192), .V_ACTIVE(32), .V_TOTAL(60),
        .FRAME_REF_CYCLES(3077), .LINK_MHZ(46.8)
    ) u_cluster (.run(run_cluster), .finished(cluster_done), .passed(cluster_passed), .failed(cluster_failed));

    rx_bench #(
        .NAME("hud"), .DUAL(0), .LOOPBACK(0),
        .H_ACTIVE(64), .H_TOTAL(128), .V_ACTIVE(32), .V_TOTAL(56),
        .FRAME_REF_CYCLES(4267), .LINK_MHZ(42.0), .SHORT(1)
    ) u_hud (.run(run_hud), .finished(hud_done), .passed(hud_passed), .failed(hud_failed));

    rx_bench #(
        .NAME("loopback"), .DUAL(1), .LOOPBACK(1),
        .H_ACTIVE(128), .H_TOTAL(192), .V_ACTIVE(32), .V_TOTAL(60),
        .FRAME_REF_CYCLES(3077), .LINK_MHZ(46.8)
    ) u_loop (.run(run_loop), .finished(loop_done), .passed(loop_passed), .failed(loop_failed));

    rx_bench #(
        .NAME("skew_seed11"), .DUAL(1), .LOOPBACK(0),
        .H_ACTIVE(128), .H_TOTAL(192), .V_ACTIVE(32), .V_TOTAL(60),
        .FRAME_REF_CYCLES(3077), .LINK_MHZ(46.8), .SKEW_SET(1)
    ) u_seed (.run(run_seed), .finished(seed_done), .passed(seed_passed), .failed(seed_failed));

    rx_bench #(
        .NAME("skew_early"), .DUAL(1), .LOOPBACK(0),
        .H_ACTIVE(128), .H_TOTAL(192), .V_ACTIVE(32), .V_TOTAL(60),
        .FRAME_REF_CYCLES(3077), .LINK_MHZ(46.8), .SKEW_SET(2)
    ) u_early (.run(run_early), .finished(early_done), .passed(early_passed), .failed(early_failed));

    rx_bench #(
        .NAME("skew_late"), .DUAL(1), .LOOPBACK(0),
        .H_ACTIVE(128), .H_TOTAL(192), .V_ACTIVE(32), .V_TOTAL(60),
        .FRAME_REF_CYCLES(3077), .LINK_MHZ(46.8), .SKEW_SET(3)
    ) u_late (.run(run_late), .finished(late_done), .passed(late_passed), .failed(late_failed));

    // link-up at full size with the seed 11 skews, training only
    rx_bench #(
        .NAME("full_size"), .DUAL(1), .LOOPBACK(0),
        .H_ACTIVE(1920), .H_TOTAL(2080), .V_ACTIVE(720), .V_TOTAL(750),
        .FRAME_REF_CYCLES(416667), .LINK_MHZ(46.8), .SKEW_SET(1), .TRAIN_ONLY(1)
    ) u_full (.run(run_full), .finished(full_done), .passed(full_passed), .failed(full_failed));

    rx_bench #(
        .NAME("skew_budget"), .DUAL(1), .LOOPBACK(0),
        .H_ACTIVE(128), .H_TOTAL(192), .V_ACTIVE(32), .V_TOTAL(60),
        .FRAME_REF_CYCLES(3077), .LINK_MHZ(46.8), .SKEW_SET(4), .SWEEP_LOSS(1)
    ) u_budget (.run(run_budget), .finished(budget_done), .passed(budget_passed), .failed(budget_failed));

    rx_bench #(
        .NAME("pattern_faults"), .DUAL(1), .LOOPBACK(0),
        .H_ACTIVE(128), .H_TOTAL(192), .V_ACTIVE(32), .V_TOTAL(60),
        .FRAME_REF_CYCLES(3077), .LINK_MHZ(46.8), .SKEW_SET(5), .SWEEP_LOSS(1)
    ) u_faults (.run(run_faults), .finished(faults_done), .passed(faults_passed), .failed(faults_failed));

    rx_bench #(
        .NAME("hud_budget"), .DUAL(0), .LOOPBACK(0),
        .H_ACTIVE(64), .H_TOTAL(128), .V_ACTIVE(32), .V_TOTAL(56),
        .FRAME_REF_CYCLES(4267), .LINK_MHZ(42.0), .SHORT(1), .SKEW_SET(6), .SWEEP_LOSS(1)
    ) u_hud_budget (.run(run_hud_budget), .finished(hud_budget_done), .passed(hud_budget_passed),
                    .failed(hud_budget_failed));

    // the full cluster line on a short frame, link-up to lanes centred
    rx_bench #(
        .NAME("full_width"), .DUAL(1), .LOOPBACK(0),
        .H_ACTIVE(1920), .H_TOTAL(2080), .V_ACTIVE(32), .V_TOTAL(60),
        .FRAME_REF_CYCLES(33333), .LINK_MHZ(46.8), .SKEW_SET(1), .TRAIN_ONLY(1)
    ) u_width (.run(run_width), .finished(width_done), .passed(width_passed), .failed(width_failed));

    // lanes 2 and 3 at opposite ends of their budget, link-up within the worst case of the phase search
    rx_bench #(
        .NAME("train_budget"), .DUAL(1), .LOOPBACK(0),
        .H_ACTIVE(128), .H_TOTAL(192), .V_ACTIVE(32), .V_TOTAL(60),
        .FRAME_REF_CYCLES(3077), .LINK_MHZ(46.8), .SKEW_SET(7), .TRAIN_LIMIT(662.0)
    ) u_train (.run(run_train), .finished(train_done), .passed(train_passed), .failed(train_failed));

    rx_bench #(
        .NAME("train_hud"), .DUAL(0), .LOOPBACK(0),
        .H_ACTIVE(64), .H_TOTAL(128), .V_ACTIVE(32), .V_TOTAL(56),
        .FRAME_REF_CYCLES(4267), .LINK_MHZ(42.0), .SHORT(1), .SKEW_SET(8), .TRAIN_LIMIT(561.0)
    ) u_train_hud (.run(run_train_hud), .finished(train_hud_done), .passed(train_hud_passed),
                   .failed(train_hud_failed));

    wire all_done = cluster_done && hud_done && loop_done && seed_done && early_done && late_done && full_done &&
                    budget_done && faults_done && hud_budget_done && width_done && train_done && train_hud_done;

    localparam real TIMEOUT_PS = 60.0e9;
    integer total_passed, total_failed;

    initial begin
        fork
            wait (all_done);
            #(TIMEOUT_PS);
        join_any
        total_passed = cluster_passed + hud_passed + loop_passed + seed_passed + early_passed + late_passed +
                       full_passed + budget_passed + faults_passed + hud_budget_passed + width_passed +
                       train_passed + train_hud_passed;
        total_failed = cluster_failed + hud_failed + loop_failed + seed_failed + early_failed + late_failed +
                       full_failed + budget_failed + faults_failed + hud_budget_failed + width_failed +
                       train_failed + train_hud_failed;
        if (!all_done) begin
            $display("FAIL time-out, finished cluster %0d hud %0d loopback %0d skew_seed11 %0d skew_early %0d skew_late %0d full_size %0d skew_budget %0d pattern_faults %0d hud_budget %0d full_width %0d train_budget %0d train_hud %0d",
                     cluster_done, hud_done, loop_done, seed_done, early_done, late_done, full_done,
                     budget_done, faults_done, hud_budget_done, width_done, train_done, train_hud_done);
            total_failed = total_failed + 1;
        end
        $display("%0d passed, %0d failed", total_passed, total_failed);
        if (total_failed != 0)
            $fatal(1, "receiver unit test failed");
        $finish;
    end

endmodule
