yosys -import

set cell_lib $::env(LIB_SLOW)
set out $::env(REVC_DIR)
set dont_use_args {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_IOPad*} {
  lappend dont_use_args -dont_use $cell
}
read_liberty -lib $cell_lib

# the rounding module of the patched RTL, alone
read_slang -D SYNTHESIS --top rcal_round $::env(REVC_ROUND_RTL)
hierarchy -check -top rcal_round
setattr -set keep 1 w:round_bit
synth -top rcal_round -run :fine
opt -fast -full
techmap
opt -fast

set constraints [open $out/round_abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

# The rounding bit comes from the product register early in the cycle and is mapped for area
# against the clock period. The truncated result arrives late, so the logic after it is mapped for
# the least delay that ABC finds, without area recovery: four gates from the truncated result to
# each output, where the script of the synthesis stage gave six.
select -set round_bit w:round_bit %ci*
abc -liberty $cell_lib {*}$dont_use_args -constr $out/round_abc.constr -D $::env(CLOCK_PERIOD_PS) \
  -script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;upsize,-c,{D};dnsize,-c,{D}" @round_bit
abc -liberty $cell_lib {*}$dont_use_args -constr $out/round_abc.constr -D $::env(REVC_ROUND_DELAY_PS) \
  -script "+strash;dch,-f;map,{D};topo"
opt_clean -purge

tee -o $out/round_check.txt check
check -assert -mapped
tee -o $out/round_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/round.v
