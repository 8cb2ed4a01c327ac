rtl/ingoda_dfe_pkg.sv
rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/reset_view.sv
rtl/clock_gate.sv
rtl/sram_1p_wrapper.sv
rtl/sram_2p_wrapper.sv
rtl/sample_input.sv
rtl/slot_sequencer.sv
rtl/mac_lane.sv
rtl/nlms_unit.sv
rtl/feedback_filter.sv
rtl/despread_slice.sv
rtl/register_port.sv
rtl/ingoda_dfe.sv
