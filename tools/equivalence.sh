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
# unread by design and leave the copy with their tie nets. A spare that a metal-only change used, as
# the list in SPARES_USED gives it, stays as any other cell, and so does its group's tie cell while a
# used cell still reads the tie net. Any other cell of that name wired otherwise is refused. eqcheck
# lets an unread register pass when registers are free, so any other register whose outputs nothing
# reads is refused here, whatever the claim.
python3 - "$netlist" "$work/in/net.v" "$root" <<'EOF'
import os, re, sys
sys.path.insert(0, os.path.join(sys.argv[3], "checks"))
from spares_used import UsedSpares, router_name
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
used = UsedSpares()
spares = []
kept = []
faults = list(used.faults)
for match in instance.finditer(text):
    name = match[2]
    if not name.startswith("spare_g"):
        continue
    nets = {pin_name: router_name(net) for pin_name, net in pin.findall(match[3]) if net}
    kind, fault = used.judge(router_name(name), match[1], nets)
    if fault:
        faults.append(f"{fault} ({match[1]})")
    elif kind == "spare":
        spares.append((match.span(), match[1], re.fullmatch(r"spare_g(\d+)_(\w+)", name).groups()))
    else:
        kept.append((match[1], nets, name))
faults.extend(used.missing())
if faults:
    sys.exit("equivalence: " + "\n  ".join(faults))
read_ties = {net for _, nets, _ in kept for net in nets.values() if re.fullmatch(r"spare_g\d+_tie", net)}
spares = [spare for spare in spares if not (spare[2][1] == "tielo" and f"spare_g{spare[2][0]}_tie" in read_ties)]
for (begin, end), _, _ in reversed(spares):
    text = text[:begin] + text[end:]
groups = {group for _, _, (group, _) in spares}
dropped = {f"spare_g{group}_tie" for group in groups} - read_ties
declaration = re.compile(r"^[ \t]*wire[ \t]+(spare_g\d+_tie)[ \t]*;[ \t]*\n", re.M)
ties = sum(1 for match in declaration.finditer(text) if match[1] in dropped)
text = declaration.sub(lambda match: "" if match[1] in dropped else match[0], text)
left = sorted(set(re.findall(r"\bspare_g\d+_tie\b", text)) - read_ties)
if left:
    sys.exit(f"equivalence: tie nets of spare cells are still used: {left[:4]}")
flops = sum(1 for _, master, _ in spares if master.startswith("SDF"))
print(f"equivalence: removed {len(spares)} spare cells ({flops} flops) of {len(groups)} groups and {ties} tie nets")
if used:
    used_flops = [name for master, _, name in kept if master.startswith("SDF")]
    print(f"equivalence: kept {len(kept)} used spare cells ({len(used_flops)} flops) from {used.path},"
          f" and {len(read_ties)} tie cells whose net they read")
    if used_flops:
        print(f"equivalence: eqcheck pairs registers by name, and these used spare flops keep theirs: {used_flops[:4]}")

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
threads: ${EQCHECK_THREADS:-8}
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
