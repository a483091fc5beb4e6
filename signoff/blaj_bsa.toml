# Blaj-BSA sign-off configuration, flat, one level
include = "signoff/blaj_bsa.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/blaj_bsa/synth.v"
odb = "build/blaj_bsa/final.odb"
gds = "build/blaj_bsa/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after global placement; functional mode holds scan_en low"

# The widest register field is BLOCKS, 16 bits, and the bits above a field read as zero.
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "register bits 31 to 16 read as zero (interface description, Registers); no field reaches them"

[power]
workload = "test=workload"

# clock-domain crossings (doc/plan.rst, Clocking and reset)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.reg_enable", "u_sched.core_busy", "u_sched.core_cfg_error", "u_sched.core_stream_error"]
reason = "CTRL.enable into the core and the STATUS levels back to pclk: single-bit levels through two-flop synchronizers (bsa_cdc)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_window", "u_apb.reg_stride", "u_apb.reg_global", "u_apb.reg_blocks"]
reason = "configuration fields are held data: the core copies them (and their legality) only on cfg_load, which follows from the synchronized enable, and the APB refuses writes to them while the enable is set or the core is busy"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1_q"]
modes = ["func"]
reason = "core reset, asserted asynchronously by the integrator, taken through a two-flop synchronizer and used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_prst_sync.stage1_q"]
modes = ["func"]
reason = "APB reset, taken through a two-flop synchronizer on pclk and used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.q"]
modes = ["func"]
reason = "the synchronized core reset is reported in STATUS through a two-flop synchronizer on pclk"

# The same crossings in the shift mode, which leaves scan_en free: each reset
# still enters its two-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1_q"]
modes = ["shift"]
reason = "core reset in the shift mode: the same two-flop synchronizer as in the functional mode"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_prst_sync.stage1_q"]
modes = ["shift"]
reason = "APB reset in the shift mode: the same two-flop synchronizer on pclk as in the functional mode"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.q"]
modes = ["shift"]
reason = "the synchronized core reset reported in STATUS through a two-flop synchronizer on pclk, as in the functional mode"
