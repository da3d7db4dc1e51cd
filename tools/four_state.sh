#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "RESET FAIL $level $mode: $*" >&2
  exit 1
}

usage() {
  echo "usage: $0 LEVEL WORK rtl [FILE_LIST] [+PLUSARG...] | $0 LEVEL WORK netlist NETLIST... [+PLUSARG...]" >&2
  exit 1
}

level=${1:-}
work=${2:-}
mode=${3:-}
[[ -n $level && -n $work && -n $mode ]] || usage
shift 3

# Words that start with + go to the bench as plusargs, the rest are files.
arguments=()
plusargs=()
for argument in "$@"; do
  if [[ $argument == +* ]]; then
    plusargs+=("$argument")
  else
    arguments+=("$(realpath -m "$argument")")
  fi
done
case $mode in
  rtl) [[ ${#arguments[@]} -le 1 ]] || usage ;;
  netlist) [[ ${#arguments[@]} -ge 1 ]] || usage ;;
  *) usage ;;
esac
work=$(realpath -m "$work")
cd "$(dirname "$0")/.."

simulator=${SIMULATOR:-poppy}
threads=${CHECK_THREADS:-4}
wall=${CHECK_WALL_S:-600}
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

# INPUTS
case $level in
  txc_slice) outputs=10 ;;
  txc_top) outputs=9 ;;
  *) fail "no control outputs known for this level" ;;
esac
netlists=()
if [[ $mode == rtl ]]; then
  sources=${arguments[0]:-tests/reset/${level}_rtl.f}
else
  sources=tests/reset/${level}_netlist.f
  netlists=("${arguments[@]}")
fi
command -v "$simulator" > /dev/null || fail "simulator $simulator not found"
command -v python3 > /dev/null || fail "python3 not found"
[[ -n ${FLOW_HOME:-} && -d $kit ]] || fail "no kit cell models at '$kit' (FLOW_HOME)"
[[ -f $sources ]] || fail "missing file list $sources"
files=()
while read -r source; do
  [[ -f $source ]] || fail "missing $source, named in $sources"
  files+=("$source")
done < "$sources"
for netlist in "${netlists[@]}"; do
  [[ -s $netlist ]] || fail "missing netlist $netlist"
done

mkdir -p "$work"
rm -f "$work"/simulation.log "$work"/result.txt
echo "RESET plusargs ${plusargs[*]:-none}"

# NETLIST COPIES
# The flow may rewrite a netlist while this runs, so the simulation reads a
# copy of it.
rm -rf "$work/netlists"
mkdir -p "$work/netlists"
copies=()
for netlist in "${netlists[@]}"; do
  copy=$work/netlists/${#copies[@]}_$(basename "$netlist")
  cp "$netlist" "$copy"
  copies+=("$copy")
  echo "RESET netlist $netlist sha256 $(sha256sum "$copy" | cut -c1-16)"
done
netlists=("${copies[@]}")

# SPARE FLOPS
# Their CLK is on a tie-low net and QN is open, so they stay unknown and
# nothing reads them. They are counted and left in the simulation. A flop
# that a metal-only change used (the list in SPARES_USED) is a register
# like any other and is counted apart.
if [[ ${#netlists[@]} -gt 0 ]]; then
  spares=$(cat "${netlists[@]}" | grep -cE '^[[:space:]]*SDF[A-Za-z0-9_]+[[:space:]]+spare_g[0-9]+_flop[0-9]+[[:space:]]*\(' || true)
  used=0
  if [[ -n "${SPARES_USED:-}" ]]; then
    [[ -s "$SPARES_USED" ]] || { echo "RESET FAIL list of used spares $SPARES_USED is missing or empty" >&2; exit 1; }
    used=$(awk -F'\t' 'NR > 1 && $3 ~ /^SDF/ { print $2 }' "$SPARES_USED" | sort -u | wc -l)
  fi
  echo "RESET $level $mode note spare flops in the netlist files $((spares - used)), unclocked and unread; used spare flops $used"
fi

# CELL MODELS
# The RTL's clock gates and the netlists name kit cells; flavours the kit
# has no model of are derived at run time into the work folder.
python3 tests/scan/cell_models.py --kit "$kit" --out "$work/cells/derived.v" "${files[@]}" "${netlists[@]}" \
  || fail "cell models could not be derived"

# SIMULATION
# Four states and no initial values, so every flop starts unknown.
status=0
timeout "$wall" "$simulator" sim -f "$work/cells/derived.f" -f "$sources" "${netlists[@]}" \
  --top "${level}_reset_tb" --seed 1 --threads "$threads" -nospecify "${plusargs[@]}" \
  > "$work/simulation.log" 2>&1 || status=$?
[[ $status -eq 0 || $status -eq 1 ]] || { tail -20 "$work/simulation.log" >&2; fail "simulator exited with $status"; }

# RESULT
awk -v outputs="$outputs" -v status="$status" -v label="$level $mode" '
  /^RESET output / {
    if (NF != 11 || $4 != "from" || $6 != "checked" || $8 != "unknown" || $10 != "first_unknown_edge") {
      print "unparsed line: " $0; bad++; next
    }
    if ($3 in reported) { print "output reported twice: " $3; bad++; next }
    reported[$3] = 1
    seen++
    ok = ($7 > 0 && $9 == 0)
    printf "RESET %s output %s from %s checked %s unknown %s %s\n", label, $3, $5, $7, $9, ok ? "pass" : "FAIL first after edge " $11
    if (!ok) failing++
    next
  }
  /^RESET (core_rst_n|ring_rst_n|note) / { print "RESET " label " " substr($0, 7); next }
  /^RESET edges / {
    if (NF == 7 && $5 == outputs) { summary = $3 } else { print "unparsed line: " $0; bad++ }
    next
  }
  /^ERROR: .* unknown after/ { next }
  /ERROR|FATAL|[Ee]rror:/ { print "simulator: " $0; bad++ }
  END {
    if (seen != outputs) { print "reported " seen + 0 " outputs of " outputs; bad++ }
    if (summary == "") { print "no summary line"; bad++ }
    if (status != 0 && failing == 0) { print "simulator exited with " status; bad++ }
    if (bad + failing > 0) { printf "RESET FAIL %s failing %d unparsed %d\n", label, failing, bad; exit 1 }
    printf "RESET PASS %s outputs %d edges %d\n", label, outputs, summary
  }
' "$work/simulation.log" | tee "$work/result.txt"
