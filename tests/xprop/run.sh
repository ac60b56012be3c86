#!/bin/bash
set -u

# INPUTS
out=${XPROP_BUILD:-build/xprop}
tile_netlist=${TILE_NETLIST:-build/rxe_tile/7_final.v}
cluster_netlist=${CLUSTER_NETLIST:-build/rxe_cluster/7_final.v}
tile_rtl=${TILE_RTL:-$(ls rtl/common/*.sv rtl/tile/*.sv)}
cluster_rtl=${CLUSTER_RTL:-$(ls rtl/common/*.sv rtl/tile/*.sv rtl/cluster/*.sv)}
sram_models="tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v"
iverilog=${IVERILOG:-iverilog}
vvp=${VVP:-vvp}
# Runs named on the command line, or all four
runs=${*:-tile-rtl tile-netlist cluster-rtl cluster-netlist}
mkdir -p $out

# CELL MODELS
# The kit models its RVT cells only. The other flavours' cells have the same function, so their
# models are the RVT ones under their names, for each flavour that a level's settings list.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
seq_models=$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cell_models="$seq_models $stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
  $stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v $stdcell/empty.v"
flavours=$(sed -n 's/^set \(vt\|final\)_flavours {\(.*\)}$/\2/p' flow/rxe_tile/config.tcl flow/rxe_cluster/config.tcl | tr ' ' '\n' | sort -u)
if [ -z "$flavours" ] || ! cat $cell_models > $out/cells.v; then
  echo "xprop: FAIL, the cell models were not read"
  exit 1
fi
for flavour in $flavours; do
  if [ "$flavour" != R ] && ! sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $cell_models >> $out/cells.v; then
    echo "xprop: FAIL, the cell models were not read"
    exit 1
  fi
done

# SIMULATION
# A run passes when the simulation ends normally and prints its PASS line. Icarus runs four-state
# without register initialization. It gives a 'sorry' line for each of the kit's edge-sensitive
# ifnone paths, which are timing only.
failed=""
simulate() {
  local run=$1 testbench=$2
  shift 2
  local log=$out/$run.log
  echo "xprop $run: compiling"
  if ! timeout 600 $iverilog -g2012 -o $out/$run.vvp -s $testbench tests/xprop/$testbench.sv "$@" > $out/$run.compile.log 2>&1; then
    grep -v "sorry: ifnone" $out/$run.compile.log | tail -20
    echo "xprop $run: FAIL, Icarus did not compile it (see $out/$run.compile.log)"
    failed="$failed $run"
    return
  fi
  timeout 600 $vvp -n $out/$run.vvp +view=${run#*-} > $log 2>&1
  local status=$?
  cat $log
  if [ $status -ne 0 ] || ! grep -q "^xprop .* PASS" $log; then
    echo "xprop $run: FAIL, exit $status (see $log)"
    failed="$failed $run"
  fi
}

for run in $runs; do
  start=$(date +%s)
  case $run in
    tile-rtl)
      simulate $run xprop_tile_tb $tile_rtl $seq_models
      ;;
    tile-netlist)
      simulate $run xprop_tile_tb $tile_netlist $out/cells.v
      ;;
    cluster-rtl)
      if XPROP_RTL="$cluster_rtl" XPROP_SRAM_MODELS="$sram_models" XPROP_NETLIST=$out/cluster_rtl.v \
        timeout 600 yosys -q -l $out/cluster_rtl.yosys.log -c tests/xprop/cluster_rtl.tcl > /dev/null 2>&1; then
        simulate $run xprop_cluster_tb $out/cluster_rtl.v $sram_models $seq_models
      else
        tail -5 $out/cluster_rtl.yosys.log
        echo "xprop $run: FAIL, Yosys did not write the RTL's netlist (see $out/cluster_rtl.yosys.log)"
        failed="$failed $run"
      fi
      ;;
    cluster-netlist)
      simulate $run xprop_cluster_tb $cluster_netlist $tile_netlist $sram_models $out/cells.v
      ;;
    *)
      echo "xprop $run: FAIL, no such run"
      failed="$failed $run"
      ;;
  esac
  echo "xprop $run: $(( $(date +%s) - start )) s"
done

# VERDICT
count=$(echo $runs | wc -w)
if [ -n "$failed" ]; then
  echo "xprop: FAIL, $(echo $failed | wc -w) of $count runs failed:$failed"
  exit 1
fi
echo "xprop: PASS, $count runs"
