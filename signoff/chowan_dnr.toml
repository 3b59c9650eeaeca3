# ----------------------------------------------------------------------------
# chowan_dnr.toml: sign-off configuration of the chowan_dnr level
# ----------------------------------------------------------------------------

# The variant file gives the files, the modes and, for eco, the frozen
# start. The power file holds the modeled supply feed points.
include = ["signoff/chowan_dnr.limits.toml",
           "signoff/chowan_dnr_$variant.toml",
           "signoff/chowan_dnr_power.toml"]
design  = "design.json"
name    = "chowan_dnr-$variant"
patience = 4                           # flat 80,000 instances and ten macros

[vars]
variant = "base"
# The flow's output folder (make FLOW=...), so that a run in another
# folder is judged with -D flow=FOLDER.
flow    = "build/flow"
# The ECO rounds' output folder (make ECO_DIR=...), read by the eco variant.
eco     = "build/eco"

# ----------------------------------------------------------------------------
# Port budgets of the project's own
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "bist_*"                   # north edge, clk_core
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "hresetn"                  # released synchronously by the fabric
modes     = ["func"]
input_ns  = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"                   # south edge, clk_core, functional mode
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"                        # clocks, resets and test controls
modes     = ["func"]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"                        # scan shift at 25 MHz
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Cells and insertions
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "Interface, AHB slave: ahb_haddr[1:0] are ignored, transfers are words"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "Interface, AHB slave: a transfer starts on ahb_htrans[1]; NONSEQ and SEQ are answered alike"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the write holding register stores ahb_hwdata[15:0] only; the upper half is not read by the RTL"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous core reset into the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer in shift"

[[crossing]]
scheme = "synchroniser"
from   = ["ack", "req"]
reason = "four-phase handshake, request into the core and acknowledge into the fabric through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
reason = "the core reset state reaches the fabric only through the synchronizer that it sets asynchronously"

[[crossing]]
scheme = "qualified"
from   = ["hold_addr", "hold_wdata", "hold_write"]
reason = "request held without change from before the request rises until the acknowledge is seen, sampled by the core after its request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["resp_error", "resp_rdata"]
to     = ["ahb_hrdata", "ahb_hreadyout", "ahb_hresp", "u_ahb.slave_ready"]
reason = "response held by the core from before the acknowledge rises until the request falls, used by the fabric only after its acknowledge synchronizer (u_ahb.slave_ready is the copy of hreadyout without reset that the transfer decisions take)"

