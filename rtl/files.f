rtl/wsr_sync.sv
rtl/wsr_reset.sv
rtl/wsr_clock_gate.sv
rtl/wsr_sram.sv
rtl/wsr_bist_collar.sv
rtl/wsr_bist_controller.sv
rtl/wsr_capture.sv
rtl/wsr_config.sv
rtl/wsr_scan_read.sv
rtl/wsr_correlator_lane.sv
rtl/wsr_correlator.sv
rtl/wsr_peak.sv
rtl/wsr_energy.sv
rtl/wsr_decision.sv
rtl/wsr_readout.sv
rtl/mainmast_wsr.sv
