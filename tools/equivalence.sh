#!/usr/bin/env bash
set -euo pipefail

top=$1
netlist=$(readlink -f "$2")
stages=$(readlink -f "$3")
mkdir -p "$4"
work=$(readlink -f "$4")
shift 4
rtl=("$@")
root=$PWD
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
wall=${EQCHECK_WALL_S:-1800}

case $top in
  txc_slice) clocks="['core_clk']" ;;
  txc_top) clocks="['core_clk', 'ring_clk']" ;;
  *) echo "equivalence: no clocks known for $top" >&2; exit 2 ;;
esac

# INPUTS
# eqcheck refuses links and inputs in its own folder, so everything is copied one folder below the real
# work folder, Liberty included.
rm -rf "$work/in" "$work/eqcheck.log" "$work/report.json"
mkdir -p "$work/in/lib"
libs=()
for vt in LVT SLVT RVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    for lib in "$kit"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      name=$(basename "$lib" .gz)
      if [[ $lib == *.gz ]]; then gunzip -c "$lib" > "$work/in/lib/$name"; else cp "$lib" "$work/in/lib/$name"; fi
      libs+=("in/lib/$name")
    done
  done
done
for macro in fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64; do
  cp "$kit/$macro.lib" "$work/in/lib/"
  libs+=("in/lib/$macro.lib")
done
cp -r "$stages" "$work/in/stages"

# REFERENCE
# Scan outputs exist only once the flow stitches the chains, so they leave both designs.
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$work/$lib"); done
boxes=()
[[ $top == txc_top ]] && boxes=(--blackbox txc_slice)
(cd "$root" && gatesyn ref --top "$top" "${lib_flags[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}") > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"; exit 1; }

# NETLIST COPY
# Spare cells (spare_g<group>_<cell>, every connected pin on the group's net spare_g<group>_tie) are
# unread by design and leave the copy with their tie nets. A cell of that name wired otherwise is
# refused. eqcheck lets an unread register pass when registers are free, so any other register whose
# outputs nothing reads is refused here, whatever the claim.
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header[1].split(",")]
kept = ", ".join(name for name in ports if name.strip("\\ ") != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equivalence: scan_out is not declared once as an output in the netlist")

instance = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((\s*\..*?)\);[ \t]*\n", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
spares = []
faults = []
for match in instance.finditer(text):
    name = match[2]
    if not name.startswith("spare_g"):
        continue
    group = re.fullmatch(r"spare_g(\d+)_[a-z]+\d*", name)
    nets = {net for _, net in pin.findall(match[3]) if net}
    if group is None or nets != {f"spare_g{group[1]}_tie"}:
        faults.append(f"{name} ({match[1]}) is named as a spare cell and is on {sorted(nets)[:4]}")
    else:
        spares.append((match.span(), match[1], group[1]))
if faults:
    sys.exit("equivalence: " + "\n  ".join(faults))
for (begin, end), _, _ in reversed(spares):
    text = text[:begin] + text[end:]
groups = {group for _, _, group in spares}
text, ties = re.subn(r"^[ \t]*wire[ \t]+spare_g(\d+)_tie[ \t]*;[ \t]*\n", lambda m: "" if m[1] in groups else m[0], text, flags=re.M)
left = sorted(set(re.findall(r"\bspare_g\d+_tie\b", text)))
if left:
    sys.exit(f"equivalence: tie nets of spare cells are still used: {left[:4]}")
flops = sum(1 for _, master, _ in spares if master.startswith("SDF"))
print(f"equivalence: removed {len(spares)} spare cells ({flops} flops) of {len(groups)} groups and {ties} tie nets")

# Unread registers. A net is read where another pin or an assign names it, or where it is a port.
outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
uses = {}
for match in instance.finditer(text):
    for _, net in pin.findall(match[3]):
        uses[net] = uses.get(net, 0) + 1
for match in re.finditer(r"^\s*assign\s+(.*?);", text, re.S | re.M):
    for net in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", match[1]):
        uses[net] = uses.get(net, 0) + 1
unread = []
for match in instance.finditer(text):
    if not re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", match[1]):
        continue
    read = False
    for name, net in pin.findall(match[3]):
        if name in ("Q", "QN") and net and (uses.get(net, 0) > 1 or net.split("[")[0] in outputs):
            read = True
    if not read:
        unread.append(match[2])
if unread:
    sys.exit(f"equivalence: registers read by nothing: {len(unread)}, {unread[:4]}")
open(sys.argv[2], "w").write(text)
EOF

# Registers pair one to one, since synthesis keeps them by name. Where the RTL leaves a value open
# (x, undriven, full_case), the reference's x may take any value, which needs free registers.
claim="registers: paired"
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  claim=$'mode: replace\ngolden_x: dont_care'
fi

# JOB
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
coarse_cells: true
$claim
clock: $clocks
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $wall
threads: 8
report_json: report.json
log_file: eqcheck.log
EOF
if [[ $top == txc_top ]]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

# PROOF
set +e
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
set -e
tail -5 "$work/eqcheck.out"
if [[ $status -ne 0 ]]; then
  echo "equivalence: $top is not proved equal to its RTL (eqcheck exit $status)"
  exit 1
fi
echo "equivalence: $top proved equal to its RTL"
