# Written by scripts/eco_registers.py. Do not edit.
# Flip-flops of build/eco1/synth/carluke_cps.v against the release netlist (sha256 e49372b3cfac0c4f...).
# A cone counts as changed when its data or clock enable differs over 65536 random patterns.
# 10364 flip-flops before, 10431 after: 67 new, 15 changed, 0 removed.
new      u_eligible_count.eligible_count[12:0]                        13
new      u_eligible_count.lane_passed_q[7:0]                          8
new      u_eligible_count.sum_q[12:0]                                 13
new      u_registers.eligible_copy[12:0]                              13
new      u_registers.eligible_sample[12:0]                            13
new      u_scan_control.access_info_q[11]                             1
new      u_scan_control.gated_info_q[12:11]                           2
new      u_scan_control.keyed_info_q[12:11]                           2
new      u_scan_control.read_info_q[11]                               1
new      u_scan_control.sram_info_q[11]                               1
changed  u_axi_slave.axi_bresp[1]                                     1
changed  u_axi_slave.axi_rdata[12:0]                                  13
changed  u_axi_slave.axi_rresp[1]                                     1
