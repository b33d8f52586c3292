# ============================================================================
# synth.tcl  Yosys synthesis of a Whitbyjet-NOC block
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Clock gates
# The RTL places every clock gate. Keep each instance so that no pass merges
# two gates that share an enable or removes one.
setattr -set keep 1 t:ICGx1_ASAP7_75t_R

# Replicated registers
# Registers that the RTL repeats on purpose, such as one reset stage beside
# each tile, have equal inputs and would be merged into one. Keep those named
# by SYNTH_KEEP_REGISTERS apart, of every flop type: the selection once took
# $dff cells alone, and the frontend writes a register with an asynchronous
# reset as $aldff, so the display rows' four link status registers were
# merged into one that drove both west ports from the east end of the
# central channel (r30: output setup -19.8 ps at disp0_link_up).
foreach name [env_var_or_empty SYNTH_KEEP_REGISTERS] {
    setattr -set keep 1 w:$name %ci1 t:\$*dff* %i
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
set synth_arguments [concat [env_var_or_empty SYNTH_ARGS] \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

if {$::env(SYNTH_HIERARCHICAL)} {
    # Modules above the size limit keep their boundary, so that registers of
    # equal function in separate instances are not merged into one.
    synth -run :fine
    convert_liberty_areas

    # A black box has no Liberty area, and keep_hierarchy stops on a module
    # without a cost. Its cost counts only into the module above it.
    foreach name [env_var_or_empty SYNTH_BLACKBOXES] {
        rtlil::set_attr -mod -uint $name gate_cost_equivalent 0
    }
    keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
    synth -flatten -run coarse:fine {*}$synth_arguments
} else {
    synth -flatten -run :fine {*}$synth_arguments
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_arguments

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Black-box instances keep the parameters of the RTL, which OpenROAD's
# netlist reader rejects
foreach name [env_var_or_empty SYNTH_BLACKBOXES] {
    set cells [tee -q -s result.string dump t:$name]
    set parameters {}
    foreach {match parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
        lappend parameters $parameter
    }
    foreach parameter [lsort -unique $parameters] {
        setparam -unset $parameter t:$name
    }
}

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
# Adders are left to ABC. The platform's full-adder map gives slower logic
# at this clock.
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
