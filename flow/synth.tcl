# Synthesis of popa_fdp to the IHP SG13G2 slow corner
yosys -import

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
    $sram_views/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_views/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# Clock gates are instantiated by the RTL, and scan flops come in after synthesis.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Kit cells and macros as black boxes
read_liberty -lib -overwrite $cell_lib
foreach lib $macro_libs { read_liberty -lib -overwrite $lib }

# RTL
set include_args {}
foreach dir [expr {[info exists ::env(FLOW_INCLUDE)] ? $::env(FLOW_INCLUDE) : {}}] { lappend include_args -I $dir }
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top popa_fdp {*}$include_args {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top popa_fdp

# Generic synthesis, hierarchy kept
synth -top popa_fdp -booth -run :fine
synth -top popa_fdp -booth -run fine:check
opt -purge

# Flops take the names of their registers
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Gates, mapped for delay at the core clock
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.010"
close $file
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib {*}$dont_use_args -constr $constraints
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Reports and netlist
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat -top popa_fdp -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
