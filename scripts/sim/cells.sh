# Cell and macro models of the netlist simulations
# The platform's behavioural models are read where they lie; the macros use the project's own models.
STDCELL_DIR=$FLOW_HOME/platforms/asap7/verilog/stdcell
CELL_MODELS="$STDCELL_DIR/asap7sc7p5t_AO_RVT_TT_201020.v $STDCELL_DIR/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $STDCELL_DIR/asap7sc7p5t_OA_RVT_TT_201020.v $STDCELL_DIR/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $STDCELL_DIR/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
MACRO_MODELS="tb/macros/fakeregfile_128x64.v tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v"

# Two-state cell models for Verilator, written from the Liberty functions
# Yosys writes every flop of a Liberty ff group as a nonblocking assignment in an edge-triggered block, so a bit moves
# one flop a clock edge in Verilator. The integrated clock gate has only a state table there, so the project's own
# model stands in for it.
LIBERTY_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
LIBERTY_FILES="$LIBERTY_DIR/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz $LIBERTY_DIR/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
  $LIBERTY_DIR/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz $LIBERTY_DIR/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  $LIBERTY_DIR/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
LIBERTY_MODELS="build/sim/cells/liberty_cells.v tb/cells/ICGx1_ASAP7_75t_R.v"

# Write the Liberty cell models once
liberty_models() {
  mkdir -p build/sim/cells
  if [ ! -s build/sim/cells/liberty_cells.v ]; then
    yosys -q -p "read_liberty -ignore_miss_func $(echo $LIBERTY_FILES); write_verilog -noattr build/sim/cells/liberty_cells.v" \
      || return 1
    echo "cells: $(grep -c '^module' build/sim/cells/liberty_cells.v) cell models written from the Liberty files"
  fi
}

# Icarus reports each edge-sensitive path with ifnone in the models, which it skips; keep the rest of the log
iverilog_filtered() {
  local log=$1
  shift
  iverilog "$@" > "$log" 2>&1
  local status=$?
  grep -v "sorry: ifnone with an edge-sensitive path" "$log" || true
  return $status
}

# The netlists a check reads, with their sources
netlist_sources() {
  local check=$1
  if [ ! -f build/sim/netlists.txt ]; then
    echo "$check: no build/sim/netlists.txt; run scripts/sim/netlists.sh first"
    return 1
  fi
  while read -r level source kind; do
    if [ "$kind" = placed ]; then
      echo "$check: $level netlist build/sim/$level.v from $source (NOTE: placed database, no final netlist yet)"
    else
      echo "$check: $level netlist build/sim/$level.v from $source ($kind)"
    fi
  done < build/sim/netlists.txt
}
