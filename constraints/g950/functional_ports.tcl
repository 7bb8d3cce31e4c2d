# Port budgets at 950 MHz

source /opt/signoff/sdc.tcl

# Ingest port and core reset
set outside [at_mean_arrival core_clk]
set ingest_inputs [get_ports {in_valid in_data[*] rst_n}]
set_input_delay {*}$outside -max 474 $ingest_inputs
set_input_delay {*}$outside -min 0 $ingest_inputs
set_output_delay {*}$outside -max 474 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Scan inputs
# While scan_en is low the first flop of each chain takes its functional input, so scan_in reaches
# only SI pins whose value is not captured. The ports get the ingest ports' budget so that those
# pins stay timed and nothing is left unconstrained; scan_out is held low by scan_en.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 474 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# Candidate output port
set_input_delay {*}$outside -max 420 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set candidate_outputs [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$outside -max 420 $candidate_outputs
set_output_delay {*}$outside -min 0 $candidate_outputs

# AXI4-Lite port and its reset
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" {axi_aresetn axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 1055 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1055 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
