#!/usr/bin/env bash
# Standard-cell power of the final netlist in the full-load, one-carrier and idle runs, the two ratios,
# and the static IR drop of each run at 1.25 times its power
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=""
def=""
spef=""
bumps=""
out=build/power
jobs=4
sessions=4
cases=""
saif_dir=""
reports=""
run=""
idle_limit=0.15
carrier_limit=0.40
drop_limit=3.0
usage="usage: scripts/power_scenarios.sh --netlist NET.v --def LAYOUT.def [--spef NET.spef] --bumps BUMPS.toml [--out DIR] [--reports DIR] [--run NAME] [--saif DIR] [--jobs N] [--sessions N] [--cases DIR] [--idle-limit R] [--carrier-limit R]"
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --def) def=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --bumps) bumps=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --sessions) sessions=$2; shift 2 ;;
    --saif) saif_dir=$2; shift 2 ;;
    --reports) reports=$2; shift 2 ;;
    --run) run=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --idle-limit) idle_limit=$2; shift 2 ;;
    --carrier-limit) carrier_limit=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
for file in "$netlist" "$def" "$bumps" ${spef:+"$spef"}; do
  if [ ! -f "$file" ]; then
    echo "FAIL  ${file:-a required input} not found" >&2
    echo "$usage" >&2
    exit 1
  fi
done

platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
scenarios="workload one_carrier idle"
mkdir -p "$out"
out=$(cd "$out" && pwd)

libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_*.lib.gz \
          "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_TT_nldm_*.lib)

# Activity of the three runs, unless it is given
if [ -n "$saif_dir" ]; then
  saif_dir=$(cd "$saif_dir" && pwd)
  for scenario in $scenarios; do
    if [ ! -s "$saif_dir/$scenario.saif" ]; then
      echo "FAIL  no activity file $saif_dir/$scenario.saif"
      exit 1
    fi
  done
  echo "activity taken from $saif_dir"
else
  saif_dir=$out
  # Cell models from the typical Liberty files, functions only. Clock gates
  # carry no function there, so their latch model is written here.
  models=$out/models
  mkdir -p "$models"
  reads=""
  for lib in $libs; do
    plain=$models/$(basename "$lib" .gz)
    case "$lib" in
      *.gz) zcat "$lib" > "$plain" ;;
      *) cp "$lib" "$plain" ;;
    esac
    reads="$reads read_liberty -ignore_miss_func $plain;"
  done
  cells=$models/cells.v
  if ! yosys -q -p "$reads write_verilog -noattr $cells" > "$models/yosys.log" 2>&1; then
    echo "FAIL  cell models, see $models/yosys.log"
    exit 1
  fi
  for gate in $(grep -h -o "cell *(ICG[^)]*)" "$models"/*.lib | sed 's/cell *(//; s/)//' | sort -u); do
    sed -i "/^module $gate(/,/^endmodule/d" "$cells"
    cat >> "$cells" <<EOF
module $gate(input CLK, input ENA, input SE, output GCLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
  done
  cat "$platform"/verilog/stdcell/empty.v >> "$cells"

  # Bench files and macro models from the project's own lists
  files=$(python3 - <<'PYTHON'
import json, tomllib
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/chest.toml", "rb"))
models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
packages = [name for name in design["files"] if name.endswith("_pkg.sv")]
print(" ".join(models + packages + list(design["bench"]["files"])))
PYTHON
  )

  echo "build the netlist bench in $out/obj"
  if ! verilator --cc --exe --build --timing --trace-saif --trace-underscore -Wno-fatal --x-initial unique --x-assign unique \
      --timescale 1ps/1fs --top-module chest_tb -Mdir "$out/obj" -j "$jobs" \
      scripts/power/public.vlt scripts/power/activity_main.cpp \
      $files "$netlist" -v "$cells" > "$out/build.log" 2>&1; then
    grep -m 20 "%Error" "$out/build.log" || true
    echo "FAIL  netlist bench build, see $out/build.log"
    exit 1
  fi

  # Activity of each scenario's run, the three side by side
  # Recording activity slows the netlist run about fifteen times, and the full
  # load has 160,000 cycles, so its activity is taken from a window of its steady
  # state, once every carrier is streaming. The other two are recorded whole.
  workload_window="+saif_skip=10000 +saif_cycles=30000"
  declare -A runs
  for scenario in $scenarios; do
    arguments=("+test=$scenario" "+saif=$out/$scenario.saif" "+period_ns=0.6779" "+verilator+rand+reset+2")
    if [ "$scenario" = workload ]; then
      arguments+=($workload_window)
    fi
    if [ -n "$cases" ]; then
      arguments+=("+cases=$cases")
    fi
    rm -f "$out/$scenario.saif"
    timeout 7200 "$out/obj/Vchest_tb" "${arguments[@]}" > "$out/$scenario.log" 2>&1 &
    runs[$scenario]=$!
  done
  failed=0
  for scenario in $scenarios; do
    if ! wait "${runs[$scenario]}" \
        || [ "$(grep -v -E '^- |^$' "$out/$scenario.log" | tail -n 1)" != "BENCH PASS" ]; then
      echo "FAIL  run $scenario on the netlist, see $out/$scenario.log"
      failed=1
    elif [ ! -s "$out/$scenario.saif" ]; then
      echo "FAIL  run $scenario wrote no activity"
      failed=1
    else
      echo "run $scenario passed: $(grep -m 1 '^FIGURE cycles' "$out/$scenario.log")"
    fi
  done
  if [ "$failed" -ne 0 ]; then
    exit 1
  fi
fi

# Power at the typical corner and the static drop of each run at its own
# power, side by side: one session for power, and the IR runs shared by
# $sessions - 1 others, or by one.
libs="$libs $(ls "$platform"/lib/NLDM/{fakeram_256x128,fakeram_256x64,fakeram7_64x256,fakeregfile_64x64}.lib)"
PLATFORM_DIR=$platform POWER_LIBS="$libs" POWER_DEF=$def POWER_SPEF=$spef POWER_OUT=$out POWER_SAIF_DIR=$saif_dir \
    POWER_SCENARIOS="$scenarios" SDC=constraints/chest.sdc \
    openroad -threads "$jobs" -no_init -no_splash -exit scripts/power_report.tcl > "$out/power.log" 2>&1 &
power_job=$!
supply=0.7
ir_sessions=$(( sessions > 2 ? sessions - 1 : 1 ))
declare -A groups
index=0
for scenario in $scenarios; do
  groups[$(( index % ir_sessions ))]+="$scenario "
  index=$(( index + 1 ))
done
declare -A drops
for group in "${!groups[@]}"; do
  rm -f "$out/ir.$group.txt"
  PLATFORM_DIR=$platform IR_LIBS="$libs" IR_DEF=$def IR_SPEF=$spef IR_OUT=$out IR_SAIF_DIR=$saif_dir IR_BUMPS=$bumps \
      IR_SCENARIOS="${groups[$group]}" IR_REPORT="$out/ir.$group.txt" IR_SUPPLY=$supply SDC=constraints/chest.sdc \
      openroad -threads "$jobs" -no_init -no_splash -exit scripts/ir_scenarios.tcl > "$out/ir.$group.log" 2>&1 &
  drops[$group]=$!
done
failed=0
if ! wait "$power_job"; then
  tail -20 "$out/power.log"
  echo "FAIL  power analysis, see $out/power.log"
  failed=1
fi
for group in "${!groups[@]}"; do
  if ! wait "${drops[$group]}"; then
    tail -20 "$out/ir.$group.log"
    echo "FAIL  IR analysis of ${groups[$group]}, see $out/ir.$group.log"
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  exit 1
fi
{
  echo "# scenario net worst_drop_mv worst_drop_pct"
  for group in "${!groups[@]}"; do
    grep -v '^#' "$out/ir.$group.txt" || true
  done
} > "$out/ir.txt"

status=0
# Ratios of standard-cell power against full load
awk -v idle_limit="$idle_limit" -v carrier_limit="$carrier_limit" '
  /^#/ { next }
  NF != 4 { print "FAIL  unparsed line: " $0; bad = 1; next }
  { power[$1] = $4; printf "%-12s total %9.3f mW  macros %9.3f mW  standard cells %9.3f mW\n", $1, $2, $3, $4 }
  END {
    if (bad) exit 1
    if (!("workload" in power) || !("idle" in power) || !("one_carrier" in power) || power["workload"] <= 0) {
      print "FAIL  a scenario is missing from the power report"; exit 1
    }
    idle = power["idle"] / power["workload"]
    carrier = power["one_carrier"] / power["workload"]
    printf "idle / full load         %.4f (limit %.2f)\n", idle, idle_limit
    printf "one carrier / full load  %.4f (limit %.2f)\n", carrier, carrier_limit
    status = 0
    if (idle > idle_limit) { print "FAIL  idle power ratio"; status = 1 }
    if (carrier > carrier_limit) { print "FAIL  one-carrier power ratio"; status = 1 }
    if (status == 0) print "PASS  power ratios"
    exit status
  }' "$out/power.txt" | tee "$out/ratios.txt" || status=1

# Static drop of each run scaled by 1.25: the grid is linear and every load is
# a constant current, so the drop scales exactly.
awk -v limit="$drop_limit" '
  /^#/ { next }
  NF != 4 { print "FAIL  unparsed line: " $0; bad = 1; next }
  {
    rows++
    scaled = 1.25 * $4
    printf "%-12s %s  drop %7.3f mV (%.3f%%), at 1.25 times the power %.3f%% (limit %.1f%%)\n", $1, $2, $3, $4, scaled, limit
    if (scaled > limit) { print "FAIL  IR drop of " $1 " on " $2; bad = 1 }
  }
  END {
    if (rows != 6) { print "FAIL  expected six drops (three runs, two rails), found " rows; exit 1 }
    if (bad) exit 1
    print "PASS  IR drop"
  }' "$out/ir.txt" | tee "$out/ir_check.txt" || status=1

# Breakdown by unit and drop maps of the three runs
commit=$(git rev-parse --short HEAD)$(git diff --quiet HEAD -- scripts || echo +)
run=${run:-$commit}
describe="Layout $def with parasitics ${spef:-estimated from placement}, netlist $netlist, typical corner.
Activity files from $saif_dir, scripts of $commit (+ when changed since)."
mkdir -p "$out/units" "$out/maps"
python3 scripts/power_units.py --connectivity "$out/connectivity.txt" --instances "$out" --groups "$out" \
    --scenarios $scenarios --run "$run" --describe "$describe" --out "$out/units" --table "$out/units.txt" \
    | tee "$out/units.log" || status=1
maps=()
for scenario in $scenarios; do
  for net in VDD VSS; do
    maps+=(--map "$scenario" "$net" "$out/$scenario.$net.voltage.csv")
  done
done
python3 scripts/drop_map.py "${maps[@]}" --def "$def" --supply "$supply" --factor 1.25 --run "$run" \
    --macro-lef "$platform"/lef/{fakeram_256x128,fakeram_256x64,fakeram7_64x256,fakeregfile_64x64}.lef \
    --out "$out/maps" --report "$out/drops.txt" || status=1

# hand-off set
if [ -n "$reports" ]; then
  python3 scripts/power_handoff.py --work "$out" --reports "$reports" --run "$run" --describe "$describe" \
      --saif "$saif_dir" --idle-limit "$idle_limit" --carrier-limit "$carrier_limit" --drop-limit "$drop_limit" \
      || status=1
  cp "$out/ratios.txt" "$out/ir_check.txt" "$reports/"
  git rev-parse HEAD > "$reports/commit.txt"
fi
exit $status
