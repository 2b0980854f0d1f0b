# the sign-off settings that the frozen design (signoff/txiq.toml) and its functional ECO (signoff/txiq_eco.toml)
# share

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
reason = "scan flip-flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode at 0"
stage = "layout"

# scan ports: in func they only set the timing of the first and last register of each chain, in shift every port
# is timed against clk_scan; the specification gives no budget for either, so these follow the scan tester's
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "synchroniser"
from = ["stop_req_core", "stop_req_tx", "stop_req_orx"]
reason = "outside pins, asynchronous by the specification"

# the root gates' cell, with a check that its enable changes only in the time step of a rising clock edge or while
# the clock is stopped
[sim]
models = ["tb/sky130_fd_sc_hd__sdlclkp_4.sv"]

[power]
mode = "func"
workload = "test=workload,seed=1"

# The SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit meets; the SDC's 0.75 ns holds
# those pins instead.
[[timing.macro_pin]]
name = ["u_*_ram*/u_macro/addr0*", "u_*_ram*/u_macro/addr1*", "u_*_ram*/u_macro/wmask0*"]
reason = "the macros' 0.04 ns input slew limit is below what any sky130_fd_sc_hd driver gives over the pin wire"

[[coverage.exclude]]
module = "txiq_aligner"
text = ["best_q[20] ? 16'hffff"]
reason = "a correlation term has |Re| + |Im| of at most 4096 and a lag sums 128 terms, so the measure stays below 2^20 and bit 20 of the best measure is never set"

[[coverage.exclude]]
module = "txiq_estimator"
text = ["B_Y_PREVIOUS: begin"]
reason = "at IMAGE_TAPS = 1 the issue table built at elaboration has no issue that takes y[n-1] as its B operand"

[[coverage.exclude]]
module = "txiq_estimator"
text = ["forward_b ? result_re : p_re_q", "forward_b ? result_im : p_im_q", "forward_b ? result_re : e_re_q", "forward_b ? result_im : e_im_q"]
reason = "the issue table takes p and e as B operand only in the M and weight steps, which are issued well after the last accumulation into them, so the last stage never forwards to the B operand"
