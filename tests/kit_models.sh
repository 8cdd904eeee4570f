kit_models() {
  local folder=$1
  local kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
  local cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  local delay=${FLOP_Q_DELAY:-0.01}
  models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$cells"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  )
  local model
  for model in "${models[@]}"; do
    [ -s "$model" ] || { echo "cell model $model is missing"; return 1; }
  done

  # With no delay anywhere, a flop behind clock buffers or a gate takes its edge some delta
  # cycles after the flop that feeds it has changed, and Icarus moves a bit through two flops
  # at one edge. A copy of the models gives the flops' Q and Q_N FLOP_Q_DELAY ns (the models'
  # precision by default) and leaves the clock path without delay. FLOP_Q_DELAY=0 uses the
  # kit's file as it is.
  if [ "$delay" != 0 ]; then
    awk -v delay="$delay" '
      /^module sg13g2_(dfrbp|sdfrbp|sdfbbp)/ { flop = 1 }
      /^endmodule/ { flop = 0 }
      flop && /^[ \t]*buf[ \t]*\((Q|Q_N),/ { sub(/buf[ \t]*\(/, "buf #(" delay ") ("); edited++ }
      { print }
      END { if (edited < 10) exit 1 }
    ' "$cells" > "$folder/sg13g2_stdcell_flop_delay.v" \
      || { echo "the flop outputs of $cells were not found"; return 1; }
    models[1]=$folder/sg13g2_stdcell_flop_delay.v
  fi
}
