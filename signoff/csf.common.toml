# ------------------------------------------------------------------------------
# csf.common.toml
# Budgets and structure shared by the csf configurations
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Port budgets outside the locked modes
# ------------------------------------------------------------------------------

# The scan ports keep their shift budget in the functional mode, where they are
# idle.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# The functional ports keep their budgets in the shift mode, against the shift
# clock.
[[timing.port]]
name     = ["in_*"]
modes    = ["shift"]
input_ns = [0.0, 0.4]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
output_ns = [0.0, 0.5]
load_ff   = 10

[[timing.port]]
name      = ["s_axi_*", "reg_clk_phase"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["gl_*", "sym_strobe"]
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Clock, resets and the static test input
[[timing.port]]
name   = ["clk_core", "rst_core_n", "rst_reg_n", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

# The kit's model of the register file has other ports than its LEF.
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously at the two flops of its synchronizer,
# released on clk_core, and passed through two further clk_core registers, so
# that every other register sees it assert and release on a clock edge. The
# entries hold for the functional mode only, because test_mode bypasses the
# synchronizers in shift mode.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_clock_reset.u_sync_core.first_n", "u_clock_reset.u_sync_core.sync_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_clock_reset.core_retime"]
modes  = ["func"]
reason = "the synchronizer's asynchronous assertion reaches the first retiming register"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_clock_reset.u_sync_reg.first_n", "u_clock_reset.u_sync_reg.sync_n"]
modes  = ["func"]
reason = "register port reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_clock_reset.reg_retime"]
modes  = ["func"]
reason = "the synchronizer's asynchronous assertion reaches the first retiming register"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The drop is judged at the slow corner, where the SRAMs' fixed power draws the
# most current.
[power]
corner   = "SS"
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
