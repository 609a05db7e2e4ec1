#!/usr/bin/env bash
# ============================================================================
# prefetch_equiv.sh : enqueue unit of two releases, proved equal
# ============================================================================
# scripts/prefetch_equiv.sh OLD_SRC NEW_SRC WINDOW WORK [SIGNAL...]
# Proves gsch_enqueue of NEW_SRC equal to that of OLD_SRC at MC_WINDOW =
# WINDOW, signal by signal, and passes when the signals left unproven
# are exactly the SIGNALs named. An input that only the new unit has is
# added to the old one unread. The clock gate cell is modelled as an AND of
# the clock and its enables, which serves since both sides use it alike.

set -euo pipefail

old=$1
new=$2
window=$3
work=$4
shift 4
expected=$(printf '%s\n' "$@" | sort | tr '\n' ' ')

mkdir -p "$work"
cat > "$work/icg.v" <<'EOF'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
EOF

ports() {
  sed -n 's/^ *input *logic *\(\[[^]]*\] *\)*\([a-z_]*\),*$/\2/p' "$1/rtl/gsch_enqueue.sv" | sort
}
added=$(comm -13 <(ports "$old") <(ports "$new"))

{
  for side in gold gate; do
    src=$old
    [ $side = gate ] && src=$new
    echo "read_verilog $work/icg.v"
    echo "read_slang $src/rtl/gsch_pkg.sv $src/rtl/gsch_clock_gate.sv $src/rtl/gsch_enqueue.sv --top gsch_enqueue -G MC_WINDOW=$window"
    echo "hierarchy -top gsch_enqueue"
    echo "proc; opt_clean; flatten; opt_clean"
    echo "rename gsch_enqueue $side"
    if [ $side = gold ]; then
      for port in $added; do
        echo "add -input $port 1"
      done
    fi
    echo "design -stash $side"
  done
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "async2sync"
  echo "equiv_simple -seq 5"
  echo "equiv_induct -seq 5"
  echo "equiv_status"
} > "$work/equiv.ys"

yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null
grep -q "Found [0-9]* \$equiv cells in equiv" "$work/equiv.log" || { echo "prefetch_equiv: no equivalence status in $work/equiv.log" >&2; exit 1; }

unproven=$(sed -n 's/^ *Unproven \$equiv [^ ]*: \\\([A-Za-z0-9_]*\)_gold.*/\1/p' "$work/equiv.log" | sort -u | tr '\n' ' ')
echo "prefetch_equiv: MC_WINDOW = $window, unproven signals: ${unproven:-none}"
if [ "$unproven" != "$expected" ]; then
  echo "prefetch_equiv: FAIL, expected unproven: ${expected:-none}" >&2
  exit 1
fi
echo "prefetch_equiv: PASS"
