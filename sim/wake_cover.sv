// Wake FIFO and parked grant cover

module wake_cover;

  // Count cycles in which wake FIFOs hold entries and queue managers park a grant
  // The names are taken from the design hierarchy and must follow any rename there. Sign-off's bench may not
  // reach inside the design, so this module is compiled only into the project's cover run.
  initial ramie_tb.bench.cover_on = 1'b1;

  always @(negedge ramie_tb.clk) begin
    ramie_tb.bench.wake_held[0] += (ramie_tb.dut.u_pair0.u_lane_ports.u_credit_fifo.count != 0) + (ramie_tb.dut.u_pair0.u_proto_ports.u_credit_fifo.count != 0) +
        (ramie_tb.dut.u_pair1.u_lane_ports.u_credit_fifo.count != 0) + (ramie_tb.dut.u_pair1.u_proto_ports.u_credit_fifo.count != 0) +
        (ramie_tb.dut.u_pair2.u_lane_ports.u_credit_fifo.count != 0) + (ramie_tb.dut.u_pair2.u_proto_ports.u_credit_fifo.count != 0) +
        (ramie_tb.dut.u_pair3.u_lane_ports.u_credit_fifo.count != 0) + (ramie_tb.dut.u_pair3.u_proto_ports.u_credit_fifo.count != 0);
    ramie_tb.bench.wake_held[1] += (ramie_tb.dut.u_pair0.u_lane_ports.u_grant_fifo.count != 0) + (ramie_tb.dut.u_pair0.u_proto_ports.u_grant_fifo.count != 0) +
        (ramie_tb.dut.u_pair1.u_lane_ports.u_grant_fifo.count != 0) + (ramie_tb.dut.u_pair1.u_proto_ports.u_grant_fifo.count != 0) +
        (ramie_tb.dut.u_pair2.u_lane_ports.u_grant_fifo.count != 0) + (ramie_tb.dut.u_pair2.u_proto_ports.u_grant_fifo.count != 0) +
        (ramie_tb.dut.u_pair3.u_lane_ports.u_grant_fifo.count != 0) + (ramie_tb.dut.u_pair3.u_proto_ports.u_grant_fifo.count != 0);
    ramie_tb.bench.wake_held[2] += (ramie_tb.dut.u_pif0.g_side[0].u_enq_fifo.count != 0) + (ramie_tb.dut.u_pif0.g_side[1].u_enq_fifo.count != 0) +
        (ramie_tb.dut.u_pif1.g_side[0].u_enq_fifo.count != 0) + (ramie_tb.dut.u_pif1.g_side[1].u_enq_fifo.count != 0) +
        (ramie_tb.dut.u_pif2.g_side[0].u_enq_fifo.count != 0) + (ramie_tb.dut.u_pif2.g_side[1].u_enq_fifo.count != 0) +
        (ramie_tb.dut.u_pif3.g_side[0].u_enq_fifo.count != 0) + (ramie_tb.dut.u_pif3.g_side[1].u_enq_fifo.count != 0);
    ramie_tb.bench.wake_held[3] += (ramie_tb.dut.u_pif0.g_side[0].u_head_fifo.count != 0) + (ramie_tb.dut.u_pif0.g_side[1].u_head_fifo.count != 0) +
        (ramie_tb.dut.u_pif1.g_side[0].u_head_fifo.count != 0) + (ramie_tb.dut.u_pif1.g_side[1].u_head_fifo.count != 0) +
        (ramie_tb.dut.u_pif2.g_side[0].u_head_fifo.count != 0) + (ramie_tb.dut.u_pif2.g_side[1].u_head_fifo.count != 0) +
        (ramie_tb.dut.u_pif3.g_side[0].u_head_fifo.count != 0) + (ramie_tb.dut.u_pif3.g_side[1].u_head_fifo.count != 0);
    ramie_tb.bench.wake_held[4] += (ramie_tb.dut.u_pif0.g_side[0].u_ecrd_fifo.count != 0) + (ramie_tb.dut.u_pif0.g_side[1].u_ecrd_fifo.count != 0) +
        (ramie_tb.dut.u_pif1.g_side[0].u_ecrd_fifo.count != 0) + (ramie_tb.dut.u_pif1.g_side[1].u_ecrd_fifo.count != 0) +
        (ramie_tb.dut.u_pif2.g_side[0].u_ecrd_fifo.count != 0) + (ramie_tb.dut.u_pif2.g_side[1].u_ecrd_fifo.count != 0) +
        (ramie_tb.dut.u_pif3.g_side[0].u_ecrd_fifo.count != 0) + (ramie_tb.dut.u_pif3.g_side[1].u_ecrd_fifo.count != 0);
    ramie_tb.bench.wake_held[5] += (ramie_tb.dut.u_pif0.g_side[0].u_end_fifo.count != 0) + (ramie_tb.dut.u_pif0.g_side[1].u_end_fifo.count != 0) +
        (ramie_tb.dut.u_pif1.g_side[0].u_end_fifo.count != 0) + (ramie_tb.dut.u_pif1.g_side[1].u_end_fifo.count != 0) +
        (ramie_tb.dut.u_pif2.g_side[0].u_end_fifo.count != 0) + (ramie_tb.dut.u_pif2.g_side[1].u_end_fifo.count != 0) +
        (ramie_tb.dut.u_pif3.g_side[0].u_end_fifo.count != 0) + (ramie_tb.dut.u_pif3.g_side[1].u_end_fifo.count != 0);
    ramie_tb.bench.wake_held[6] += (ramie_tb.dut.u_pif0.g_side[0].u_sent_fifo.count != 0) + (ramie_tb.dut.u_pif0.g_side[1].u_sent_fifo.count != 0) +
        (ramie_tb.dut.u_pif1.g_side[0].u_sent_fifo.count != 0) + (ramie_tb.dut.u_pif1.g_side[1].u_sent_fifo.count != 0) +
        (ramie_tb.dut.u_pif2.g_side[0].u_sent_fifo.count != 0) + (ramie_tb.dut.u_pif2.g_side[1].u_sent_fifo.count != 0) +
        (ramie_tb.dut.u_pif3.g_side[0].u_sent_fifo.count != 0) + (ramie_tb.dut.u_pif3.g_side[1].u_sent_fifo.count != 0);
    ramie_tb.bench.wake_held[7] += (ramie_tb.dut.u_pif0.g_side[0].u_release_fifo.count != 0) + (ramie_tb.dut.u_pif0.g_side[1].u_release_fifo.count != 0) +
        (ramie_tb.dut.u_pif1.g_side[0].u_release_fifo.count != 0) + (ramie_tb.dut.u_pif1.g_side[1].u_release_fifo.count != 0) +
        (ramie_tb.dut.u_pif2.g_side[0].u_release_fifo.count != 0) + (ramie_tb.dut.u_pif2.g_side[1].u_release_fifo.count != 0) +
        (ramie_tb.dut.u_pif3.g_side[0].u_release_fifo.count != 0) + (ramie_tb.dut.u_pif3.g_side[1].u_release_fifo.count != 0);
    ramie_tb.bench.wake_held[8] += (ramie_tb.dut.u_pif0.g_side[0].u_space_fifo.count != 0) + (ramie_tb.dut.u_pif0.g_side[1].u_space_fifo.count != 0) +
        (ramie_tb.dut.u_pif1.g_side[0].u_space_fifo.count != 0) + (ramie_tb.dut.u_pif1.g_side[1].u_space_fifo.count != 0) +
        (ramie_tb.dut.u_pif2.g_side[0].u_space_fifo.count != 0) + (ramie_tb.dut.u_pif2.g_side[1].u_space_fifo.count != 0) +
        (ramie_tb.dut.u_pif3.g_side[0].u_space_fifo.count != 0) + (ramie_tb.dut.u_pif3.g_side[1].u_space_fifo.count != 0);
    ramie_tb.bench.parked_grants += ramie_tb.dut.u_pair0.u_lane_queue.park_grant + ramie_tb.dut.u_pair0.u_proto_queue.park_grant +
        ramie_tb.dut.u_pair1.u_lane_queue.park_grant + ramie_tb.dut.u_pair1.u_proto_queue.park_grant +
        ramie_tb.dut.u_pair2.u_lane_queue.park_grant + ramie_tb.dut.u_pair2.u_proto_queue.park_grant +
        ramie_tb.dut.u_pair3.u_lane_queue.park_grant + ramie_tb.dut.u_pair3.u_proto_queue.park_grant;
  end

endmodule
