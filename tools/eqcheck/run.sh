#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 8 ]; then
    echo "usage: run.sh TOP NETLIST HINTS OUT 'CLOCKS' 'NAME=VALUE ...' 'SCAN_OUTPUTS' RTL_FILES..." >&2
    exit 2
fi
top=$1 netlist=$2 hints=$3 out=$4 clocks=$5 constants=$6 removed=$7
shift 7

# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$out/in"
out=$(realpath "$out")
hints=$(realpath "$hints")
here=$(dirname "$(realpath "$0")")

libraries=()
liberty=""
for lib in ${SLOW_LIBS:-} ${MACRO_LIBS:-}; do
    lib=$(realpath "$lib")
    libraries+=(--lib "$lib")
    liberty+="'$lib', "
done

removed_options=()
for port in $removed; do
    removed_options+=(--remove-port "$port")
done
for module in ${BLACKBOXES:-}; do
    removed_options+=(--blackbox "$module")
done

# REFERENCE
gatesyn ref --top "$top" "${libraries[@]}" "${removed_options[@]}" \
    --findings "$out/in/findings.txt" -o "$out/in/reference.v" "$@" > "$out/reference.log" 2>&1

# NETLIST
# The scan outputs go from a copy of the netlist, as from the reference: they stay as wires.
python3 - "$netlist" "$out/in/netlist.v" $removed <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    text, listed = re.subn(r'(\(|,)\s*%s\s*(,|\))' % re.escape(port),
                           lambda m: m.group(1) if m.group(2) == ',' else m.group(2), text, count=1)
    text, declared = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?%s\s*;' % re.escape(port),
                             lambda m: 'wire %s%s;' % (m.group(1) or '', port), text, count=1)
    if not (listed and declared):
        sys.exit('netlist has no output port %s' % port)
open(target, 'w').write(text)
PY

# JOB
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
constant_list=$(for pair in $constants; do printf "%s: %s, " "${pair%%=*}" "${pair#*=}"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@CONSTANTS@|${constant_list%, }|" -e "s|@HINTS@|$hints|" -e "s|@THREADS@|${THREADS:-4}|" \
    "$here/job.yaml.in" > "$out/job.yaml"

# With two clocks the guard against new pulses is off; the crossings are the sign-off's.
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
    echo "control_rule: off" >> "$out/job.yaml"
fi

# CHECK
# Only exit 0 is a pass: 1 is a difference, 2 no answer, and higher codes a job that did not run.
cd "$out"
rm -f report.json eqcheck.log
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status
