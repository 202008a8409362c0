#!/usr/bin/env bash
# Bad inputs for the project's own checks

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/checks/tests"
scripts="$root/scripts"
failures=0
mkdir -p "$work"

# Run one check and require its FAIL verdict with the expected cause
expect_fail() {
  local name=$1
  local cause=$2
  shift 2
  echo "run.sh: $name"
  "$@" >"$work/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$work/$name.log")
  if [ "$status" -ne 1 ] || [[ "$verdict" != *" FAIL "*"$cause"* ]]; then
    echo "run.sh: $name should fail with '$cause', but exited $status with: $verdict"
    failures=$((failures + 1))
  else
    echo "run.sh: $name fails as expected: $verdict"
  fi
}

# Pick the newest top database that holds the partitions
top_db=${TOP_DB:-}
for candidate in final/final.odb place.odb place_global.odb; do
  if [ -z "$top_db" ] && [ -f "$root/build/yola_cep/$candidate" ]; then
    top_db="$root/build/yola_cep/$candidate"
  fi
done
group_db=${GROUP_DB:-$root/build/cep_group/place.odb}

python3 "$here/make_replays.py" "$work/replay" || exit 1

expect_fail scan "2 problems in 2 chains" \
  python3 "$scripts/check_scan.py" --top scan_stuck --netlist "$here/scan_stuck.v" --work "$work"
expect_fail reset_x "unknown after reset: grp_valid" \
  python3 "$scripts/check_reset_x.py" --top cep_group --netlist "$here/reset_unknown.v" --cycles 100 --work "$work"
expect_fail cells "SLVT share 75.0% over 32%; gated share 0.0% under 90%" \
  python3 "$scripts/check_cells.py" --top cells_leaky --netlist "$here/cells_leaky.v" --work "$work"
expect_fail sram_enables "2 faults in the runs workload, eighth" \
  python3 "$scripts/check_sram_enables.py" --replay --work "$work/replay"
expect_fail power "idle is 30.0% of full load, over 15%" \
  python3 "$scripts/check_power.py" --replay --work "$work/replay"
expect_fail power_density "2 instances with power have no box" \
  python3 "$scripts/check_power_density.py" --top-db "${top_db:-missing top database}" --group-db "$group_db" \
    --power "$work/replay/power" --work "$work"
expect_fail flat_timing "no clock tree" \
  python3 "$scripts/check_flat_timing.py" --netlist "$here/flat_top.v" --group "$here/flat_group.v" \
    --sdc "$here/flat.sdc" --modes func --work "$work"
expect_fail missing_input "is missing or empty" \
  python3 "$scripts/check_cells.py" --top cep_group --netlist "$work/no_such_netlist.v" --work "$work"

# Slow one leaf of the partition's port registers with a hold buffer, in a copy of the globally routed database
echo "run.sh: writing a copy of the partition's global route with a slow clock leaf"
rm -f "$work/clock_leaf.odb"
cat >"$work/clock_leaf.tcl" <<'EOF_TCL'
read_db $::env(TREE_DB)
set block [ord::get_db_block]
set flop [$block findInst {bc_valid_q$_DFF_P_}]
set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
$leaf swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
puts "clock_leaf: [$leaf getName] is now a hold buffer"
write_db $::env(SLOW_DB)
EOF_TCL
TREE_DB="$root/build/cep_group/grt.odb" SLOW_DB="$work/clock_leaf.odb" \
  openroad -exit -no_splash -threads 2 "$work/clock_leaf.tcl" >"$work/clock_leaf.log" 2>&1
expect_fail clock_tree "port registers lie over 30 ps from the mean" \
  python3 "$scripts/check_clock_tree.py" --top cep_group --db "$work/clock_leaf.odb" --work "$work"

if [ "$failures" -ne 0 ]; then
  echo "run.sh: FAIL $failures checks did not fail as expected"
  exit 1
fi
echo "run.sh: PASS every check fails on its bad input"
