include = "signoff/cowslip_tr.limits.toml"
design = "design.json"

[files]
synth = "build/cowslip_tr/synth/cowslip_tr.v"
odb = "build/cowslip_tr/final/cowslip_tr.odb"
gds = "build/cowslip_tr/final/cowslip_tr.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cowslip_tr_func.sdc"]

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
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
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

# own checks, each seen to fail on a planted fault
[[fault]]
name = "apb_gate_closed_in_reset"
patch = "tests/faults/apb_gate_closed_in_reset.patch"
command = "scripts/fourstate.sh"
says = "FOURSTATE FAIL"

[[fault]]
name = "integrator_gate_closed_in_reset"
patch = "tests/faults/integrator_gate_closed_in_reset.patch"
command = "scripts/fourstate.sh"
says = "FOURSTATE FAIL"

[[fault]]
name = "slvt_everywhere"
build = "env THREADS=4 DAMAGE=slvt DAMAGE_INPUT=build/cowslip_tr/final/cowslip_tr.odb DAMAGE_OUTPUT=build/cowslip_tr/final/cowslip_tr.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/damage_checks.tcl"
needs = ["build/cowslip_tr/final/cowslip_tr.odb"]
command = "make check-slvt CHECK_ODB=build/cowslip_tr/final/cowslip_tr.odb CHECK_DIR=build/faults/slvt"
says = "SLVT FAIL"

[[fault]]
name = "merged_broadcast"
build = "env THREADS=4 DAMAGE=merged_broadcast DAMAGE_INPUT=build/cowslip_tr/final/cowslip_tr.odb DAMAGE_OUTPUT=build/cowslip_tr/final/cowslip_tr.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/damage_checks.tcl"
needs = ["build/cowslip_tr/final/cowslip_tr.odb"]
command = "make check-fanout CHECK_ODB=build/cowslip_tr/final/cowslip_tr.odb CHECK_DIR=build/faults/merged"
says = "FANOUT FAIL"

[[fault]]
name = "renamed_stage"
build = "env THREADS=4 DAMAGE=renamed_stage DAMAGE_INPUT=build/cowslip_tr/final/cowslip_tr.odb DAMAGE_OUTPUT=build/cowslip_tr/final/cowslip_tr.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/damage_checks.tcl"
needs = ["build/cowslip_tr/final/cowslip_tr.odb"]
command = "make check-stage-slack CHECK_ODB=build/cowslip_tr/final/cowslip_tr.odb CHECK_DIR=build/faults/renamed"
says = "STAGE SLACK FAIL"

[[fault]]
name = "late_sram_clock"
build = "env THREADS=4 DAMAGE=late_sram DAMAGE_INPUT=build/cowslip_tr/final/cowslip_tr.odb DAMAGE_OUTPUT=build/cowslip_tr/final/cowslip_tr.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/damage_checks.tcl"
needs = ["build/cowslip_tr/final/cowslip_tr.odb"]
command = "make check-clock-tree CHECK_ODB=build/cowslip_tr/final/cowslip_tr.odb CHECK_DIR=build/faults/late_sram"
says = "CLOCK TREE func SS FAIL"

[[fault]]
name = "weak_clock_buffers"
build = "env THREADS=4 DAMAGE=weak_clock_buffers DAMAGE_INPUT=build/cowslip_tr/final/cowslip_tr.odb DAMAGE_OUTPUT=build/cowslip_tr/final/cowslip_tr.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/damage_checks.tcl"
needs = ["build/cowslip_tr/final/cowslip_tr.odb", "build/cowslip_tr/views/cowslip_tr_ss.spef"]
command = "make check-clock-slew CHECK_ODB=build/cowslip_tr/final/cowslip_tr.odb CHECK_DIR=build/faults/slew CLOCK_SLEW_MODES=func CLOCK_SLEW_CORNERS=SS"
says = "CLOCK SLEW func SS FAIL"

[[fault]]
name = "late_output_arcs"
build = "tclsh tests/faults/late_output_arcs.tcl"
needs = ["build/cowslip_tr/views/cowslip_tr_ss.lib", "build/cowslip_tr/views/cowslip_tr_ss_early.lib", "build/cowslip_tr/views/cowslip_tr.lef", "build/cowslip_tr/views/cowslip_tr.v", "build/cowslip_tr/views/cowslip_tr_ss.spef"]
command = "make check-views VIEWS_CHECK_CORNERS=SS VIEWS_CHECK_DIR=build/faults/views"
says = "VIEWS SS FAIL"

[[fault]]
name = "lenient_input_holds"
build = "tclsh tests/faults/lenient_input_holds.tcl"
needs = ["build/cowslip_tr/views/cowslip_tr_ss.lib", "build/cowslip_tr/views/cowslip_tr_ss_early.lib", "build/cowslip_tr/views/cowslip_tr.lef", "build/cowslip_tr/views/cowslip_tr.v", "build/cowslip_tr/views/cowslip_tr_ss.spef"]
command = "make check-views VIEWS_CHECK_CORNERS=SS VIEWS_CHECK_DIR=build/faults/views_hold"
says = "VIEWS SS FAIL"

[[fault]]
name = "rotated_sram"
build = "env DAMAGE=rotated_sram DAMAGE_INPUT=build/cowslip_tr/place/cowslip_tr.odb DAMAGE_OUTPUT=build/cowslip_tr/place/cowslip_tr.odb openroad -no_init -no_splash -exit tests/faults/damage_floorplan.tcl"
needs = ["build/cowslip_tr/place/cowslip_tr.odb", "build/cowslip_tr/floorplan/cowslip_tr.odb"]
command = "openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL"

[[fault]]
name = "swapped_scan_links"
build = "openroad -no_init -no_splash -exit tests/faults/swap_scan_links.tcl"
needs = ["build/cowslip_tr/final/cowslip_tr.odb", "build/cowslip_tr/stitch/chains.rpt"]
command = "make check-scan-shift CHECK_ODB=build/cowslip_tr/final/cowslip_tr.odb CHECK_DIR=build/faults/scan"
says = "SCAN SHIFT FAIL"

[[retimed]]
registers = ["u_cordic.g_stage[1].g_rotate.z_reg[6]", "u_cordic.g_stage[2].g_rotate.z_reg[0]", "u_cordic.g_stage[3].g_rotate.z_reg[0]", "u_cordic.g_stage[4].g_rotate.z_reg[0]", "u_cordic.g_stage[5].g_rotate.z_reg[0]", "u_cordic.g_stage[6].g_rotate.z_reg[0]", "u_cordic.g_stage[7].g_rotate.z_reg[0]", "u_cordic.g_stage[8].g_rotate.z_reg[0]"]
reason = "every sum of the first angle-table entries leaves these angle bits constant, so synthesis replaces the registers by constants; they hold those values from their first load on"

[[fault]]
name = "obstructed_m7_group"
build = "tclsh tests/faults/obstruct_m7_group.tcl"
needs = ["build/cowslip_tr/views/cowslip_tr.lef", "build/cowslip_tr/final/cowslip_tr.def"]
command = "make check-reserved-m7"
says = "RESERVED M7 FAIL"
