#!/bin/sh
# Testbench runs at other lane counts, from a rebuilt copy of the package

set -u
cd "$(dirname "$0")/.."

lanes_list=${LANES_LIST:-"3 4 7 default"}
runs=${RUNS:-"arith bunched random workload"}
cases=${CASES:-tests/cases}
build=${BUILD_DIR:-build/tb/lanes}
jobs=${JOBS:-4}

# The simulator takes Verilator's options. tools/tools.mk may name another
# one in VERILATE.
simulator=$(printf 'include tools/tools.mk\nprint:\n\t@echo $(VERILATE)\n' | make -s -f - print 2>/dev/null)
simulator=${simulator:-verilator}

package=rtl/shama3df_pkg.sv
default_lanes=$(sed -n 's/.*DEFAULT_LANES *= *\([0-9][0-9]*\) *;.*/\1/p' "$package")
if [ -z "$default_lanes" ]; then
  echo "FAIL: no DEFAULT_LANES in $package"
  exit 1
fi

design=${DESIGN_JSON:-designs/shama3df.json}
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") || exit 1
# Monitors bound into units of the design. Sign-off's bench may not reach
# inside the design, so they are built here only.
monitors=${MONITORS-"tb/solver_reset_monitor.sv tb/table_write_monitor.sv tb/answer_hold_monitor.sv"}
sram_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
cell_models=$(ls tb/models/*.v tb/models/*.sv 2>/dev/null)

failures=0
summary=""

done_lanes=" "
for lanes in $lanes_list; do
  [ "$lanes" = default ] && lanes=$default_lanes
  case "$done_lanes" in
    *" $lanes "*) continue ;;
  esac
  done_lanes="$done_lanes$lanes "
  folder=$build/lanes$lanes
  rm -rf "$folder"
  mkdir -p "$folder"

  # package copy with this lane count
  sed "s/DEFAULT_LANES *= *[0-9][0-9]* *;/DEFAULT_LANES = $lanes;/" "$package" > "$folder/shama3df_pkg.sv"
  if ! grep -q "DEFAULT_LANES = $lanes;" "$folder/shama3df_pkg.sv"; then
    echo "FAIL: lanes $lanes: package copy not changed"
    failures=$((failures + 1))
    continue
  fi
  files=""
  for file in $sources; do
    [ "$file" = "$package" ] && file=$folder/shama3df_pkg.sv
    files="$files $file"
  done

  # build
  if ! $simulator --binary --timing -Wno-fatal -j $jobs -DFUNCTIONAL --top-module shama3df_tb \
      -Mdir "$folder/obj" $files $sram_models $cell_models $bench $monitors > "$folder/build.log" 2>&1; then
    echo "FAIL: lanes $lanes: build failed, see $folder/build.log"
    failures=$((failures + 1))
    summary="$summary
$lanes	build	FAIL"
    continue
  fi

  # runs
  for run in $runs; do
    if [ ! -f "$cases/lanes$lanes/$run/stimulus.txt" ]; then
      verdict="FAIL no case folder $cases/lanes$lanes/$run"
    else
      log=$folder/$run.log
      # A monitor's $error is counted here and does not stop the run, so
      # the monitors still print what the whole run covered.
      "$folder/obj/Vshama3df_tb" +test=$run +cases=$cases +period_ns=7.86 +verilator+error+limit+100 > "$log" 2>&1
      verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
      [ -z "$verdict" ] && verdict="FAIL no verdict, see $log"
      errors=$(grep -c '%Error' "$log")
      [ "$errors" -ne 0 ] && verdict="FAIL $errors simulator errors, see $log"
    fi
    case "$verdict" in
      "BENCH PASS") ;;
      *) failures=$((failures + 1)) ;;
    esac
    summary="$summary
$lanes	$run	$verdict"
  done
done

echo "lanes	run	verdict$summary"
if [ $failures -ne 0 ]; then
  echo "FAIL: $failures of the lane runs failed"
  exit 1
fi
echo "PASS"
