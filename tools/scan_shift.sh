#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "SCAN FAIL $level: $*" >&2
  exit 1
}

level=${1:-}
work=${2:-}
[[ -n $level && -n $work && $# -ge 3 ]] || { echo "usage: $0 LEVEL WORK NETLIST [NETLIST...]" >&2; exit 1; }
shift 2
netlists=()
for netlist in "$@"; do
  netlists+=("$(realpath -m "$netlist")")
done
work=$(realpath -m "$work")
if [[ -n ${SPARES_USED:-} ]]; then
  export SPARES_USED=$(realpath -m "$SPARES_USED")
fi
cd "$(dirname "$0")/.."

simulator=${SIMULATOR:-poppy}
threads=${CHECK_THREADS:-4}
wall=${CHECK_WALL_S:-600}
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

# INPUTS
case $level in
  txc_slice) chains=8 ;;
  txc_top) chains=37 ;;
  *) fail "no chain count known for this level" ;;
esac
bench=tests/scan/$level.f
command -v "$simulator" > /dev/null || fail "simulator $simulator not found"
command -v python3 > /dev/null || fail "python3 not found"
[[ -n ${FLOW_HOME:-} && -d $kit ]] || fail "no kit cell models at '$kit' (FLOW_HOME)"
[[ -f $bench ]] || fail "missing bench list $bench"
while read -r source; do
  [[ -f $source ]] || fail "missing $source, named in $bench"
done < "$bench"
for netlist in "${netlists[@]}"; do
  [[ -s $netlist ]] || fail "missing netlist $netlist"
done

mkdir -p "$work"
rm -f "$work"/chains.txt "$work"/chains.rpt "$work"/trace.log "$work"/simulation.log "$work"/result.txt

# NETLIST COPIES
# The flow may rewrite a netlist while this runs, so the tracing and the
# simulation read one copy of it.
rm -rf "$work/netlists"
mkdir -p "$work/netlists"
copies=()
for netlist in "${netlists[@]}"; do
  copy=$work/netlists/${#copies[@]}_$(basename "$netlist")
  cp "$netlist" "$copy"
  copies+=("$copy")
  echo "SCAN netlist $netlist sha256 $(sha256sum "$copy" | cut -c1-16)"
done
netlists=("${copies[@]}")

# CELL MODELS
# The kit has RVT models only. The other flavours that the netlists use are
# derived at run time into the work folder.
python3 tests/scan/cell_models.py --kit "$kit" --out "$work/cells/derived.v" "${netlists[@]}" \
  || fail "cell models could not be derived"

# CHAINS FROM THE NETLIST
# Each scan_out is traced back through buffers, inverters and scan flops to
# its scan_in. Only the reset synchronizers and the spare flops may stand
# off the chains. A spare flop has every pin on its group's tie net, and is
# counted apart. A spare that a metal-only change used, listed in the file
# that SPARES_USED names, is traced as any other cell.
libraries=()
while read -r model; do
  libraries+=(--library "$model")
done < <(cat "$work/cells/derived.f"; grep -E '\.v$' "$bench")
netlist_options=()
for netlist in "${netlists[@]}"; do
  netlist_options+=(--netlist "$netlist")
done
python3 tests/scan/trace_chains.py --top "$level" "${libraries[@]}" "${netlist_options[@]}" \
  --off-chain 'u_(reset_)?sync\.stage_q\[[0-2]\]' --spare 'spare_g([0-9]+)_[a-z]+[0-9]*' \
  --table "$work/chains.txt" --report "$work/chains.rpt" > "$work/trace.log" 2>&1 \
  || { cat "$work/trace.log" >&2; fail "chains could not be traced"; }
traced=$(wc -l < "$work/chains.txt")
[[ $traced -eq $chains ]] || fail "traced $traced chains, expected $chains"
spares=$(sed -n 's/^TRACE chains .* spare \([0-9][0-9]*\)$/\1/p' "$work/trace.log")
[[ $spares =~ ^[0-9]+$ ]] || fail "no count of spare flops in $work/trace.log"
echo "SCAN $level spare flops off the chains $spares"
if [[ -n ${SPARES_USED:-} ]]; then
  used=$(sed -n 's/^TRACE used spares \([0-9][0-9]*\) cells .*/\1/p' "$work/trace.log")
  [[ $used =~ ^[0-9]+$ ]] || fail "no count of used spares in $work/trace.log"
  echo "SCAN $level used spares $used, listed in $SPARES_USED"
fi

# SHIFT
status=0
timeout "$wall" "$simulator" sim -f "$work/cells/derived.f" -f "$bench" "${netlists[@]}" \
  --top "${level}_scan_tb" --seed 1 --threads "$threads" -nospecify \
  +chains="$work/chains.txt" > "$work/simulation.log" 2>&1 || status=$?
[[ $status -eq 0 || $status -eq 1 ]] || { tail -20 "$work/simulation.log" >&2; fail "simulator exited with $status"; }

# RESULT
# Every chain must report its traced length and inversion, be known exactly
# from its length on and match the stream at every compared edge, over at
# least twice the longest chain.
awk -v chains="$chains" -v table="$work/chains.txt" -v level="$level" -v status="$status" '
  BEGIN {
    while ((getline line < table) > 0) {
      split(line, field, " ")
      flops[field[1]] = field[2]
      parity[field[1]] = field[3]
      if (field[2] > longest) longest = field[2]
    }
  }
  /^SCAN chain / {
    if (NF != 13 || $4 != "length" || $6 != "inverted" || $8 != "first_known" || $10 != "compared" || $12 != "mismatches") {
      print "unparsed line: " $0; bad++; next
    }
    index_ = $3
    if (!(index_ in flops) || (index_ in reported)) { print "unexpected chain " index_; bad++; next }
    reported[index_] = 1
    seen++
    ok = ($5 == flops[index_] && $7 == parity[index_] && $9 == $5 && $11 >= $5 && $13 == 0)
    printf "SCAN %s chain %s length %s inverted %s %s\n", level, index_, $5, $7, ok ? "pass" : "FAIL"
    if (!ok) failing++
    next
  }
  /^SCAN shifts / {
    if (NF == 7 && $5 == chains) { summary = $3; simulated_failing = $7 } else { print "unparsed line: " $0; bad++ }
    next
  }
  /^SCAN MISMATCH / { print; next }
  /^ERROR: .* chain [0-9]+ fails/ { next }
  /ERROR|FATAL|[Ee]rror:/ { print "simulator: " $0; bad++ }
  END {
    if (seen != chains) { print "reported " seen + 0 " chains of " chains; bad++ }
    if (summary == "") { print "no summary line"; bad++ }
    else if (summary < 2 * longest) { print "shifted " summary " edges, less than twice the longest chain"; bad++ }
    else if (simulated_failing != failing + 0) { print "summary counts " simulated_failing " failing chains, lines " failing + 0; bad++ }
    if (status != 0 && failing == 0) { print "simulator exited with " status; bad++ }
    if (bad + failing > 0) { printf "SCAN FAIL %s failing %d unparsed %d\n", level, failing, bad; exit 1 }
    printf "SCAN PASS %s chains %d shifts %d\n", level, chains, summary
  }
' "$work/simulation.log" | tee "$work/result.txt"
