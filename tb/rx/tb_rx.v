`timescale 1ps/1ps

module tb_rx;

    wire    cluster_done, hud_done, loop_done;

    // +cluster, +hud and +loopback pick benches, all run without any
    reg run_cluster, run_hud, run_loop;

    initial begin
        run_cluster = $test$plusargs("cluster");
        run_hud     = $test$plusargs("hud");
        run_loop    = $test$plusargs("loopback");
        if (!run_cluster && !run_hud && !run_loop) begin
            run_cluster = 1'b1;
            run_hud     = 1'b1;
            run_loop    = 1'b1;
        end
    end
    integer cluster_passed, cluster_failed;
    integer hud_passed, hud_failed;
    integer loop_passed, loop_failed;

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

    localparam real TIMEOUT_PS = 60.0e9;
    integer total_passed, total_failed;

    initial begin
        fork
            wait (cluster_done && hud_done && loop_done);
            #(TIMEOUT_PS);
        join_any
        total_passed = cluster_passed + hud_passed + loop_passed;
        total_failed = cluster_failed + hud_failed + loop_failed;
        if (!(cluster_done && hud_done && loop_done)) begin
            $display("FAIL time-out, finished cluster %0d hud %0d loopback %0d", cluster_done, hud_done, loop_done);
            total_failed = total_failed + 1;
        end
        $display("%0d passed, %0d failed", total_passed, total_failed);
        if (total_failed != 0)
            $fatal(1, "receiver unit test failed");
        $finish;
    end

endmodule
