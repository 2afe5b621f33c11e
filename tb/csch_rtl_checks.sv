// State checks bound into the RTL, with faults to plant for their self-test.
// This file is compiled only for RTL runs: sign-off builds the same bench
// around netlists, which start from random states and carry none of these
// names.

// Queue with its own fill count, against which the flags and every push and
// pop are judged
module csch_fifo_checks #(
  parameter DEPTH = 4
) (
  input wire clk,
  input wire rst_n,
  input wire push,
  input wire pop,
  input wire empty,
  input wire full
);
  int fill = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      fill <= 0;
    end else begin
      no_overflow: assert (!(push && !pop && fill == DEPTH))
      else $error("push into a full queue of %0d", DEPTH);
      no_underflow: assert (!(pop && fill == 0))
      else $error("pop from an empty queue");
      flags_match: assert (empty == (fill == 0) && full == (fill == DEPTH))
      else $error("queue flags empty %b full %b with %0d entries", empty, full, fill);
      fill <= fill + int'(push) - int'(pop);
    end
  end
endmodule

// Sender's credit count toward a registered port
module csch_credit_checks #(
  parameter WIDTH = 6
) (
  input wire             clk,
  input wire             rst_n,
  input wire             returned,
  input wire             sent,
  input wire [WIDTH-1:0] credits
);
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      credit_count_fits: assert (!(returned && !sent && &credits))
      else $error("credit returned with the count at its maximum");
      credit_held: assert (!(sent && !returned && credits == 0))
      else $error("sent without a credit");
    end
  end
endmodule

// Grant partition's output buffer
module csch_grant_buffer_checks (
  input wire       clk,
  input wire       rst_n,
  input wire       push,
  input wire       pop,
  input wire [2:0] waiting,
  input wire       credit_returned,
  input wire       send,
  input wire [2:0] credits
);
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      queue_holds: assert (!(push && !pop && waiting == 3'd6))
      else $error("grant pushed into a full buffer");
      credits_in_range: assert (!(credit_returned && !send && credits == 3'd7))
      else $error("lane credit returned with the count at 7");
    end
  end
endmodule

// Report input stage
module csch_report_in_checks (
  input wire       clk,
  input wire       rst_n,
  input wire       store,
  input wire [2:0] entry_valid
);
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      store_has_entry: assert (!store || !(&entry_valid))
      else $error("report stored with every entry taken");
    end
  end
endmodule

// A pick of slice k sits in the lane only in cycles of parity k mod 2, which
// keeps each sequence macro's reads and writes apart
module csch_lane_parity_checks (
  input wire        clk,
  input wire        rst_n,
  input wire        pick_valid,
  input wire [11:0] pick_dest,
  input wire        parity
);
  always @(posedge clk) begin
    if (rst_n === 1'b1 && pick_valid === 1'b1) begin
      pick_on_slice_parity: assert (pick_dest[10] == parity)
      else $error("pick of slice %0d in a cycle of parity %b", pick_dest[11:10], parity);
    end
  end
endmodule

// A slot that the refresh claims carries no pick, since a claim takes the
// place of a pick start
module csch_claim_checks (
  input wire clk,
  input wire rst_n,
  input wire claim_slot,
  input wire pick_takes_slot
);
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      claim_without_pick: assert (!(claim_slot === 1'b1 && pick_takes_slot === 1'b1))
      else $error("a pick takes a slot that the refresh claimed");
    end
  end
endmodule

bind csch_top_fifo csch_fifo_checks #(.DEPTH(DEPTH)) fifo_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .push  (push),
  .pop   (pop),
  .empty (empty),
  .full  (full)
);

bind csch_top_report_queue csch_credit_checks #(.WIDTH(6)) credit_checks (
  .clk      (clk),
  .rst_n    (rst_n),
  .returned (out_credit),
  .sent     (send),
  .credits  (credits)
);

bind csch_top_merge_lane csch_credit_checks #(.WIDTH(6)) credit_checks (
  .clk      (clk),
  .rst_n    (rst_n),
  .returned (lane_credit),
  .sent     (|send),
  .credits  (credits)
);

bind csch_grant_buffer csch_grant_buffer_checks buffer_checks (
  .clk             (core_clk),
  .rst_n           (core_rst_n),
  .push            (push),
  .pop             (pop),
  .waiting         (waiting),
  .credit_returned (credit_returned),
  .send            (send),
  .credits         (credits)
);

bind csch_top_report_in csch_report_in_checks report_in_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .store       (store),
  .entry_valid (entry_valid)
);

bind csch_grant_lane csch_lane_parity_checks parity_checks (
  .clk        (core_clk),
  .rst_n      (core_rst_n),
  .pick_valid (pick_valid),
  .pick_dest  (pick_dest),
  .parity     (parity)
);

bind csch_slice_admission csch_claim_checks claim_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .claim_slot      (claim_slot),
  .pick_takes_slot (pick_takes_slot)
);

// Planted faults, one a run, chosen with +plant=NAME. Each forces a bad value
// into the design once traffic flows and holds it until its check has had a
// chance to see it.
module csch_rtl_plants;
  string plant = "";

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge csch_tb.core_clk);
  endtask

  initial begin
    if ($value$plusargs("plant=%s", plant)) begin
      $display("NOTE planting %s", plant);
      wait_core(3000);
      case (plant)
        "fifo_flags": begin
          while (csch_tb.dut.u_enq_distribute.g_slice[0].u_queue.u_queue.empty !== 1'b1) wait_core(1);
          force csch_tb.dut.u_enq_distribute.g_slice[0].u_queue.u_queue.empty = 1'b0;
          wait_core(4);
        end
        "fifo_overflow": begin
          force csch_tb.dut.u_enq_distribute.g_slice[1].u_queue.have_credit = 1'b0;
          force csch_tb.dut.u_enq_distribute.g_slice[1].u_queue.push = 1'b1;
          wait_core(8);
        end
        "queue_credit_overflow": begin
          force csch_tb.dut.u_enq_distribute.g_slice[2].u_queue.credits = 6'd63;
          wait_core(400);
        end
        "queue_credit_underflow": begin
          force csch_tb.dut.u_enq_distribute.g_slice[3].u_queue.credits = 6'd0;
          force csch_tb.dut.u_enq_distribute.g_slice[3].u_queue.have_credit = 1'b1;
          wait_core(400);
        end
        "lane_credit_overflow": begin
          force csch_tb.dut.u_merge0.credits = 6'd63;
          wait_core(400);
        end
        "lane_credit_underflow": begin
          // The lane's credits are also held from coming back: at full rate
          // every send meets a returned credit, and the check would see no
          // send without one
          force csch_tb.dut.u_merge1.credits = 6'd0;
          force csch_tb.dut.u_merge1.have_credit = 1'b1;
          force csch_tb.dut.u_merge1.lane_credit = 1'b0;
          wait_core(400);
        end
        "buffer_full": begin
          force csch_tb.dut.u_grant.u_buffer0.waiting = 3'd6;
          force csch_tb.dut.u_grant.u_buffer0.credits = 3'd0;
          force csch_tb.dut.u_grant.u_buffer0.credit_returned = 1'b0;
          wait_core(400);
        end
        "buffer_credits": begin
          force csch_tb.dut.u_grant.u_buffer1.credits = 3'd7;
          wait_core(400);
        end
        "input_entries": begin
          force csch_tb.dut.u_enq_in.u_stage.entry_valid = 3'b111;
          wait_core(400);
        end
        "lane_parity": begin
          while (csch_tb.dut.u_grant.parity !== 1'b0) wait_core(1);
          force csch_tb.dut.u_grant.parity = 1'b1;
          wait_core(8);
        end
        "claim_pick": begin
          while (csch_tb.dut.u_slice0.pick_takes_slot !== 1'b1) wait_core(1);
          force csch_tb.dut.u_slice0.claim_slot = 1'b1;
          wait_core(8);
        end
        default: $error("no fault named %s", plant);
      endcase
      $display("NOTE planted %s", plant);
    end
  end
endmodule

bind csch_tb csch_rtl_plants plants ();
