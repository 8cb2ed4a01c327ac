# Ingoda-DFE sign-off settings that the release and its engineering changes share

# Layout decks
# The kit's extra rule sets run on one thread each and take hours on this die,
# so they are left out here, as at a release of a design of this size, and run
# on their own with 'make check-extra-rules'.
[decks]
extra_rules = false

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/ingoda_dfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingoda_dfe_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sample_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through the reset synchronizer of its own domain; in the sample domain the sample reset clears only its synchronizer and the change flag, never the held word that the core takes, and in the core only the first stage of the core's view of it (u_sample_view)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "sample_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds every reset inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_q"]
modes = ["func"]
reason = "a core reset clears only the first stages of the ready and reply synchronizers in the sample and register domains; their last stages follow on those domains' own clock edges"

# Sample and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_input.change_q"]
reason = "the sample change flag crosses into the core through u_sample_input.u_change_sync"

[[crossing]]
scheme = "qualified"
from = ["u_sample_input.held_word_q"]
reason = "the sample word is held while its change flag crosses and has no reset, and the core takes it only after the synchronized flag has moved"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.ready_q"]
reason = "the core ready state crosses into the sample domain through u_sample_input.u_ready_sync and into the register domain through u_register_port.u_ready_sync"

# Register port and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_port.reg_alive"]
reason = "the request level and the register domain's reset state cross into the core through u_register_port.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write", "u_register_port.hold_addr", "u_register_port.hold_wdata"]
reason = "request fields are held while the request level crosses, and the core reads them only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge", "u_register_port.u_request_sync.stage2_q[0]"]
reason = "the acknowledge and the core's view of the register domain's reset cross back through u_register_port.u_reply_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_rdata"]
reason = "read data is held in the core while the acknowledge crosses, and the register domain takes it only after the synchronized acknowledge"


# Bench of the 16-QAM slicer's thresholds
# The main bench's 16-QAM symbols sit near the constellation's points, so no despread value of theirs
# falls on a slicer threshold. This bench puts the values on each side of each threshold, on the I and
# Q parts and on even and odd codes, and shows every decision at the chip outputs through the feedback
# filter. A change's configuration takes the model and bench classes of its patched copy (source).
[vars]
source = "."

[[extra_bench]]
top = "ingoda_dfe_slicer_tb"
files = ["$source/model/ingoda_dfe_model.sv", "$source/tb/ingoda_dfe_tb_pkg.sv", "$source/tests/bench/ingoda_dfe_slicer_tb.sv"]
plusargs = ["+pn_offset=37", "+pn_offset=300"]
