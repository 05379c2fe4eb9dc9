# ============================================================================
# tonopah_sre.toml    Sign-off configuration of the estimator block
# ============================================================================

include = "signoff/tonopah_sre.limits.toml"
design  = "design.json"

# The power window is the workload's full-load window, and the idle-ratio
# check runs the power check again over the idle window.
# The final views are those of make views, and -D final=FOLDER judges
# another set.
[vars]
power_from = "full_start_ns"
power_to   = "full_end_ns"
final      = "build/final"

[files]
synth = "build/flow/1_synth.v"
odb   = "$final/tonopah_sre.odb"
gds   = "$final/tonopah_sre.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fabric/u_start/req*", "u_cdc_fabric/u_abort/req*",
          "u_cdc_fabric/readback_req*", "u_cdc_fabric/u_done/ack*",
          "u_cdc_core/u_start/ack*", "u_cdc_core/u_abort/ack*",
          "u_cdc_core/readback_ack*", "u_cdc_core/u_done/req*"]
reason = "four-phase handshakes: each request and acknowledge is a register that enters a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_core/core_in_reset_level*", "u_cdc_core/core_busy_level*",
          "u_cdc_fabric/fabric_in_reset_level*"]
reason = "levels: core in reset, core busy and fabric in reset, each from a register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_fabric/shadow_*", "u_cdc_fabric/request_trial*",
          "u_cdc_fabric/request_bin*"]
reason = "core side: shadow configuration and read-back index, held from launch to acknowledge and copied on the synchronized start or read-back request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_core/report_*", "u_cdc_core/readback_data*"]
reason = "fabric side: done bundle and read-back data, held from launch to acknowledge and copied on the synchronized done request or read-back acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "each reset port enters a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "scan_mode replaces the synchronized resets by the reset ports, which the tester changes only with the clocks stopped"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "bursts are served beat by beat, and protection and locking are not used"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ differ from IDLE and BUSY in bit 1 alone"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
          "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[25]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
          "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a field in write-data bits 15:9 or 31:25"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "$power_from"
to_ns    = "$power_to"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "sre_peak"
text   = ["default: begin"]
reason = "the state register is loaded only with the ten listed codes, so codes 10 to 15 never occur"

[[coverage.exclude]]
module = "sre_seq"
text   = ["default: state_next = IDLE;"]
reason = "the state register is loaded only with the six listed codes, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "sre_tone_lane"
text   = ["re_shift < -13'sd2048", "im_shift < -13'sd2048"]
reason = "8-bit operands bound the sums to -65,024 and -65,280, which round to -2,032 and -2,040, as tests/proofs/tone_lane_range.sby proves"
