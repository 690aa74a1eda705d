// Core reset or packer error forced into a batch with held or spread rows
// The testbench cuts only batches without such rows, so this run cuts one by force once
// they are there, and ends a few cycles after the monitor has judged the clear, before
// the testbench sees the cut batch.
module scheduler_clear_force;
  string kind;
  string rows;
  initial begin
    if (!$value$plusargs("force_clear=%s", kind)) kind = "";
    if (!$value$plusargs("force_rows=%s", rows)) rows = "held";
    if (kind != "") begin
      wait (caribou_mtb_tb.rst_n === 1'b1);
      wait (caribou_mtb_tb.dut.u_scheduler.batch_start === 1'b1);
      forever begin
        @(posedge caribou_mtb_tb.clk);
        if (caribou_mtb_tb.dut.u_scheduler.core_busy === 1'b1) begin
          if (rows == "held" && caribou_mtb_tb.dut.u_scheduler.held_valid != 2'd0) break;
          if (rows == "spread" && (caribou_mtb_tb.dut.u_scheduler.msg_parked
                                   & caribou_mtb_tb.dut.u_scheduler.msg_row) != 16'd0
              && caribou_mtb_tb.dut.u_scheduler.held_valid == 2'd0) break;
        end
      end
      $display("scheduler_clear_force: %s at %0t ps with held_valid %b, parked rows %h", kind, $time,
               caribou_mtb_tb.dut.u_scheduler.held_valid,
               caribou_mtb_tb.dut.u_scheduler.msg_parked & caribou_mtb_tb.dut.u_scheduler.msg_row);
      fork
        if (kind == "core_reset_sync") begin
          // Synchronized reset straight after a decision, so a job is in the issue pipeline
          wait (caribou_mtb_tb.dut.u_scheduler.d1_pick != 3'd0);
          #1;
          force caribou_mtb_tb.dut.u_core_reset.stage = 1'b0;
          force caribou_mtb_tb.dut.u_core_reset.rst_out_n = 1'b0;
        end else if (kind == "core_reset") begin
          force caribou_mtb_tb.rst_n = 1'b0;
        end else begin
          force caribou_mtb_tb.dut.u_row_packer.tag_error = 1'b1;
          wait (caribou_mtb_tb.dut.u_row_packer.pk_error === 1'b1);
          release caribou_mtb_tb.dut.u_row_packer.tag_error;
        end
      join_none
      wait (caribou_mtb_tb.dut.u_scheduler.clear_monitor.check_next === 1'b1);
      wait (caribou_mtb_tb.dut.u_scheduler.clear_monitor.check_next === 1'b0);
      repeat (8) @(posedge caribou_mtb_tb.clk);
      $display("scheduler_clear_force: end of the trial");
      $finish;
    end
  end
endmodule

bind caribou_mtb_tb scheduler_clear_force clear_force ();
