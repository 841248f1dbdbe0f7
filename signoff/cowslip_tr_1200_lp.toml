include = "signoff/cowslip_tr_1200_lp.limits.toml"
design = "build/cowslip_tr_1200_lp/design.json"

[files]
synth = "build/cowslip_tr_1200_lp/synth/cowslip_tr.v"
odb = "build/cowslip_tr_1200_lp/final/cowslip_tr.odb"
gds = "build/cowslip_tr_1200_lp/final/cowslip_tr.gds"

# release 1.0's footprint, so that the revision takes the grade's place
[frozen]
start = "build/cowslip_tr/final/cowslip_tr.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision is the grade's rtl with gated bank clocks, synthesized, placed, clocked and routed anew at 833.333 ps, so placement, netlist and clock tree are new and only the footprint and its pins are kept"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cowslip_tr_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cowslip_tr_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_ready_level_reg", "u_cdc.settle_count[5]_reg", "u_loop_filter.lock_reg"]
reason = "APB-ready, core-ready (the top bit of the settle count) and lock are levels, each through a two-flop tr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle_reg", "u_cdc.acknowledge_toggle_reg", "u_cdc.lock_acquired_toggle_reg", "u_cdc.lock_lost_toggle_reg"]
stages = 3
reason = "request, acknowledge and lock event toggles, each through a three-flop tr_sync and an edge flop"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_data[*]_reg", "u_cdc.status_data[*]_reg"]
reason = "held request and status words, loaded only on an edge of the synchronized request or acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion and synchronous release through tr_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode routes the reset pins around both synchronizers, whose flops are outside the chains, so the tester drives every synchronous reset directly"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flops after synthesis and the chains are stitched after placement"

# ports that the locked budgets leave out: clocks, resets, test pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers sit at word addresses, no field is wider than 16 bits, and a transfer starts on psel alone, so the low address bits, the upper write data and penable carry nothing the register file needs"

[[retimed]]
registers = ["u_cordic.g_stage[1].g_rotate.z_reg[6]", "u_cordic.g_stage[2].g_rotate.z_reg[0]", "u_cordic.g_stage[3].g_rotate.z_reg[0]", "u_cordic.g_stage[4].g_rotate.z_reg[0]", "u_cordic.g_stage[5].g_rotate.z_reg[0]", "u_cordic.g_stage[6].g_rotate.z_reg[0]", "u_cordic.g_stage[7].g_rotate.z_reg[0]", "u_cordic.g_stage[8].g_rotate.z_reg[0]"]
reason = "every sum of the first angle-table entries leaves these angle bits constant, so synthesis replaces the registers by constants; they hold those values from their first load on"

# own check of the footprint, seen to fail on a planted fault
[[fault]]
name = "moved_lp_pin"
build = "tclsh tests/faults/moved_eco_pin.tcl build/cowslip_tr_1200_lp/views/cowslip_tr.lef"
needs = ["build/cowslip_tr_1200_lp/views/cowslip_tr.lef", "build/cowslip_tr/views/cowslip_tr.lef"]
command = "make check-grade-lef GRADE_LEF=build/cowslip_tr_1200_lp/views/cowslip_tr.lef"
says = "GRADE LEF FAIL"
