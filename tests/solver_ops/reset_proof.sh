#!/usr/bin/env bash
# Equivalence of the solver with one register's reset removed: reset_proof.sh REGISTER BUILD
#
# The copy keeps the register out of the match, so each side keeps its own. equiv_induct shows
# that the two never diverge once every other named signal has agreed for two cycles, and the
# bounded run shows that they agree for four cycles from reset, with the copy's register at 1.
set -euo pipefail
register=$1
build=$2
mkdir -p "$build"

line="      $register <= 1'b0;"
if [ "$(grep -cxF "$line" rtl/dbf_solver.sv)" != 1 ]; then
  echo "FAIL reset-proof $register: rtl/dbf_solver.sv has no single reset line for it"
  exit 1
fi
grep -vxF "$line" rtl/dbf_solver.sv | sed 's/^module dbf_solver (/module dbf_solver_copy (/' > "$build/dbf_solver_copy.sv"
echo "$register" > "$build/blacklist.txt"

read="read_slang rtl/dbf_rsqrt.sv rtl/dbf_solver_mul.sv rtl/dbf_solver.sv $build/dbf_solver_copy.sv \
  --top dbf_solver --top dbf_solver_copy; proc; opt_clean; async2sync"

# Induction step
status=0
if ! yosys -q -l "$build/induct.log" -p "$read; equiv_make -blacklist $build/blacklist.txt dbf_solver \
    dbf_solver_copy equiv; hierarchy -top equiv; opt_clean; equiv_simple -seq 2; equiv_induct -seq 2; \
    equiv_status -assert" > /dev/null; then
  echo "FAIL reset-proof $register: induction, see $build/induct.log"
  status=1
fi

# Base case from reset
if ! yosys -q -l "$build/base.log" -p "$read; expose */w:* */w:$register %d; \
    miter -equiv -flatten -make_outputs -ignore_gold_x dbf_solver dbf_solver_copy miter; hierarchy -top miter; \
    sat -verify -seq 4 -set-at 1 in_rst_n 0 -set-init-zero -set-init gate.$register 1 -prove trigger 0 miter" \
    > /dev/null; then
  echo "FAIL reset-proof $register: four cycles from reset, see $build/base.log"
  status=1
fi
[ $status = 0 ] || exit 1
echo "PASS reset-proof $register: the solver without its reset is equivalent"
