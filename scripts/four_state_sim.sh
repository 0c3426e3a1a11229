#!/usr/bin/env bash
# Four-state simulation after reset

set -euo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
root=$repository
out=$repository/build/four_state
cycles=400

while [ $# -gt 0 ]; do
  case $1 in
    --root) root=$(cd "$2" && pwd); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    *) echo "usage: $0 [--root DIR] [--out DIR] [--cycles N]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FOUR-STATE FAIL: $*" >&2
  exit 1
}

# check the tools
for tool in iverilog vvp yosys python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
echo "four_state_sim: $(iverilog -V 2>&1 | head -n 1)"

mkdir -p "$out"
out=$(cd "$out" && pwd)
bench=$repository/tb/four_state_tb.sv
[ -f "$bench" ] || fail "missing $bench"
[ -f "$root/design.json" ] || fail "missing $root/design.json"

# read design.json and the reset length of the specification
python3 - "$root" "$out/settings.sh" <<'EOF'
import json, re, shlex, sys
from pathlib import Path

root, settings = Path(sys.argv[1]), sys.argv[2]
design = json.loads((root / "design.json").read_text())
lines = [f"top={shlex.quote(design['top'])}"]

files = [str(root / name) for name in design["files"]]
lines.append("files=(" + " ".join(shlex.quote(name) for name in files) + ")")

plusargs = []
for clock in design["clocks"]:
    period = clock["period_ns"] if clock["period_ns"] is not None else clock["target_ns"]
    plusargs.append(f"+{clock['port']}_ns={period}")
lines.append("clock_plusargs=(" + " ".join(plusargs) + ")")

spec = (root / design["spec"]).read_text()
found = re.search(r"minimum reset length is ([0-9.]+) ns", spec)
if not found:
    sys.exit(f"no minimum reset length in {design['spec']}")
lines.append(f"reset_ns={found.group(1)}")

Path(settings).write_text("\n".join(lines) + "\n")
EOF
source "$out/settings.sh"

models=("$root"/rtl/models/*.v)
for name in "${files[@]}" "${models[@]}"; do
  [ -f "$name" ] || fail "missing $name"
done
echo "four_state_sim: $top, ${#files[@]} RTL files, ${#models[@]} macro models, resets ${reset_ns} ns"
echo "four_state_sim: clocks ${clock_plusargs[*]}"

# find the kit cells that the RTL instantiates
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "missing $kit"
mapfile -t cells < <(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\b' "${files[@]}" | sort -u)
kit_files=()
for cell in "${cells[@]}"; do
  model=$(grep -lE "^module $cell\b" "$kit"/*.v | head -n 1 || true)
  [ -n "$model" ] || fail "no model of $cell in $kit"
  kit_files+=("$model")
done
mapfile -t kit_files < <(printf '%s\n' "${kit_files[@]}" | sort -u)
echo "four_state_sim: kit cells ${cells[*]} from ${kit_files[*]##*/}"

# write black boxes of the kit cells for Yosys
python3 - "$out/kit_cells.v" "${cells[@]}" -- "${kit_files[@]}" <<'EOF'
import re, sys
target = sys.argv[1]
split = sys.argv.index("--")
cells, sources = sys.argv[2:split], sys.argv[split + 1:]
text = "".join(open(name).read() for name in sources)
boxes = []
for cell in cells:
    body = re.search(r"^module " + cell + r"\b(.*?)^endmodule", text, re.S | re.M).group(1)
    header = body.split(";", 1)[0]
    ports = re.findall(r"^\s*((?:input|output)\b[^;]*;)", body, re.M)
    boxes.append(f"(* blackbox *)\nmodule {cell}{header};\n  " + "\n  ".join(ports) + "\nendmodule\n")
open(target, "w").write("\n".join(boxes))
EOF

# elaborate the RTL with the synthesis front end
# Icarus cannot elaborate a variable index into one dimension of a multi-dimensional packed array
# when another select goes with it (a[i][j], s.field[i]), nor a generate scope indexed by a
# constant function call. Yosys elaborates the sources and writes them as Verilog instead. The
# processes are kept as written (no proc), so an if on an unknown condition still takes its else
# branch. The bitwise multiplexers of writes at a variable index are split into bits, because
# write_verilog has no form for them.
echo "four_state_sim: elaborating with yosys read_slang"
converted=$out/${top}_elaborated.v
yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib $out/kit_cells.v ${models[*]}
  read_slang --threads 2 --top $top --keep-hierarchy --no-proc ${files[*]}
  hierarchy -check -top $top
  simplemap t:\$bwmux t:\$bweqx t:\$bmux t:\$demux
  write_verilog -sv -noattr $converted
" || fail "yosys could not elaborate the RTL, see $out/yosys.log"
leftover=$(grep -oE '^\s*\\\$[a-z_]+\b' "$converted" | sort -u | tr -d ' \\' | tr '\n' ' ' || true)
[ -z "$leftover" ] || fail "internal cells that Icarus cannot read in $converted: $leftover"

# list the control outputs of the top
mapfile -t controls < <(python3 - "$converted" "$top" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
top = re.search(r"^module " + sys.argv[2] + r"\b(.*?)^endmodule", text, re.S | re.M).group(1)
for width, name in re.findall(r"^\s*output\s+(\[[^\]]+\]\s+)?(\w+)\s*;", top, re.M):
    if not width or re.search(r"(valid|ready|last|resp)$", name):
        print(name)
EOF
)
[ ${#controls[@]} -gt 0 ] || fail "no outputs found in $top"
echo "four_state_sim: control outputs of $top (${#controls[@]}): ${controls[*]}"

# build
echo "four_state_sim: building with iverilog"
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb "$bench" "$converted" "${models[@]}" "${kit_files[@]}" \
  > "$out/iverilog.log" 2>&1 || { grep -v "sorry: ifnone" "$out/iverilog.log" | head -n 40; fail "iverilog build failed"; }

# run
echo "four_state_sim: running $cycles core cycles after reset"
status=0
timeout 600 vvp -n "$out/four_state.vvp" "${clock_plusargs[@]}" "+reset_ns=$reset_ns" "+check_cycles=$cycles" \
  2>&1 | tee "$out/four_state.log" || status=$?

# judge
# Icarus prints a failed assertion or an $error as an ERROR line, then its time in steps of the
# bench's 10 fs precision and its scope.
errors=$(grep -c '^ERROR:' "$out/four_state.log" || true)
if [ "$errors" -gt 0 ]; then
  echo "four_state_sim: $errors failed assertions or errors:"
  python3 - "$out/four_state.log" "$converted" <<'EOF'
import re, sys
lines = open(sys.argv[1]).read().splitlines()
source = open(sys.argv[2]).read().splitlines()
places = {}
for i, text in enumerate(lines):
    found = re.match(r"ERROR: (\S+):(\d+):", text)
    if found:
        after = re.search(r"Time: (\d+)\s+Scope: (\S+)", lines[i + 1] if i + 1 < len(lines) else "")
        key = (int(found.group(2)), after.group(2) if after else "?")
        places.setdefault(key, []).append(after.group(1) if after else "?")
for (line, scope), times in sorted(places.items()):
    statement = source[line - 1].strip() if line <= len(source) else "?"
    first = int(times[0]) / 1e5
    print(f"  {len(times)} times in {scope}, first at {first:.3f} ns: line {line} '{statement}'")
EOF
fi

checked=$(sed -n 's/^control outputs checked ([0-9]*): //p' "$out/four_state.log")
[ -n "$checked" ] || fail "the bench printed no list of checked outputs"
for name in "${controls[@]}"; do
  [[ " $checked " == *" $name "* ]] || fail "output $name of $top is not checked by the bench"
done
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
[ "$errors" -eq 0 ] || fail "$errors failed assertions or errors during the simulation"
grep -q '^FOUR-STATE PASS' "$out/four_state.log" || fail "no FOUR-STATE PASS in $out/four_state.log"
echo "four_state_sim: pass"
