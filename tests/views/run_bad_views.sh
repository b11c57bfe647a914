#!/bin/bash
# Views checks on bad inputs
#
# Each copy below must make its check fail. The script fails if any check passes.

set -u
VIEWS=${VIEWS:?}
TOP=${VIEWS_TOP:?}
DEF=${DEF:?}
CHECK_SDC=${CHECK_SDC:?}
OUT=${OUT:?}
rm -rf "$OUT"
mkdir -p "$OUT"
failed=0

# Expect a command to fail, and show the lines that say why
expect_failure() {
    local name=$1; shift
    echo "bad views: $name"
    if "$@" > "$OUT/$name.txt" 2>&1; then
        echo "bad views: $name PASSED the check, which it must not"
        failed=1
    else
        grep -m 5 "^FAIL" "$OUT/$name.txt" | cut -c1-200
        echo "bad views: $name failed as it must"
    fi
}

# Copy the views that a check reads
mkdir -p "$OUT/views"
for file in $TOP.lef $TOP.v ${TOP}_SS.spef; do ln -sf "$(realpath "$VIEWS/$file")" "$OUT/views/$file"; done
for corner in SS TT FF; do
    for mode in func shift; do
        ln -sf "$(realpath "$VIEWS/${TOP}_${corner}_$mode.lib")" "$OUT/views/${TOP}_${corner}_$mode.lib"
    done
done

# A pin moved by one M4 track (48 nm) in the abstract
mkdir -p "$OUT/moved_pin"
cp "$OUT"/views/* "$OUT/moved_pin/" 2>/dev/null
rm -f "$OUT/moved_pin/$TOP.lef"
python3 - "$VIEWS/$TOP.lef" "$OUT/moved_pin/$TOP.lef" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("PIN lane_clk0")
match = re.compile(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;").search(text, start)
x1, y1, x2, y2 = (float(value) for value in match.groups())
moved = f"RECT  {x1:g} {y1 + 0.048:g} {x2:g} {y2 + 0.048:g} ;"
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
print(f"lane_clk0 moved from y {y1:g} to {y1 + 0.048:g}")
PYTHON
expect_failure moved_pin python3 flow/check_views.py "$OUT/moved_pin" "$DEF" "$TOP" SS TT FF

# A model whose high phase at core_clk asks 3 ps less than the flat timing
mkdir -p "$OUT/low_pulse"
python3 - "$VIEWS/${TOP}_SS_func.lib" "$OUT/low_pulse/${TOP}_SS_func.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("core_clk")')
check = text.index("timing_type : min_pulse_width;", start)
match = re.compile(r'rise_constraint\(\w+\) \{\s*values\("([^"]+)"\)').search(text, check)
values = ",".join(f"{float(value) - 3.0:.2f}" for value in match.group(1).split(","))
open(sys.argv[2], "w").write(text[:match.start(1)] + values + text[match.end(1):])
print(f"core_clk high pulse width {match.group(1).split(',')[0]} -> {values.split(',')[0]} ps")
PYTHON
ln -sf "$(realpath "$VIEWS/$TOP.lef")" "$OUT/low_pulse/$TOP.lef"

# A clock-to-output arc of smp_data[0] made 20 ps faster
mkdir -p "$OUT/fast_arc"
python3 - "$VIEWS/${TOP}_SS_func.lib" "$OUT/fast_arc/${TOP}_SS_func.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("smp_data[0]")')
end = text.index("pin(", start + 10)
block = text[start:end]
def faster(match):
    rows = match.group(1)
    return "values(" + re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group()) - 20.0:.2f}", rows) + ");"
block = re.sub(r"values\(([^;]*)\);", faster, block)
open(sys.argv[2], "w").write(text[:start] + block + text[end:])
print("every table of smp_data[0] lowered by 20 ps")
PYTHON
ln -sf "$(realpath "$VIEWS/$TOP.lef")" "$OUT/fast_arc/$TOP.lef"

# Time both bad models at SS in func mode and compare them with the flat timing
for name in low_pulse fast_arc; do
    echo "bad views: timing the $name model"
    VIEWS_DIR="$OUT/$name" VIEWS_TOP=$TOP CHECK_CORNER=SS CHECK_MODE=func CHECK_VIEW=model \
        CHECK_OUT="$OUT/$name/SS_func_model.txt" CHECK_WRAPPER="$VIEWS/model-check/${TOP}_chip.v" CHECK_SDC=$CHECK_SDC \
        $LAYOUT flow/model_check.tcl > "$OUT/$name/model_check.log" 2>&1 || { echo "bad views: $name model not timed"; failed=1; }
    expect_failure "$name" python3 flow/compare_models.py --causes flow/settings/model_causes.txt \
        "SS:func:$VIEWS/model-check/SS_func_flat.txt:$OUT/$name/SS_func_model.txt"
done

if [ $failed -ne 0 ]; then echo "bad views: FAIL"; exit 1; fi
echo "bad views: every check failed on its bad input"
