#!/bin/sh
# The kit deck's V1 width and spacing rules (V1.W.1, V1.S.1 to V1.S.4: its V1
# section up to the spacing rules' end) on a whole GDS, every part of the die,
# where sign-off's drc draws windows. The enclosure rules that follow in the deck
# are left out: on the tile alone their first step had not ended after 10 minutes.
# The runset is cut from the installed deck at run time, so that the rules are the
# deck's own. Usage: scripts/v1_rules.sh GDS OUTDIR
# Writes OUTDIR/v1.lyrdb and OUTDIR/v1_markers.txt (rule, x, y in um, one a line);
# exits 1 if any marker of a judged rule is found, 2 if the run cannot be made or
# read. V1.S.4 (27 nm between a cut edge with an M2 end-cap and one without) is
# listed and counted but not judged: the signed-off tile's GDS has 625 such markers
# (runs/29) and passes sign-off's drc, which leaves out rules that stock blocks
# break.
set -eu
gds=$1
out=$2
deck=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/drc/asap7.lydrc
test -s "$gds" || { echo "v1_rules: no GDS at $gds" >&2; exit 2; }
test -s "$deck" || { echo "v1_rules: no deck at $deck" >&2; exit 2; }
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/v1.lyrdb" "$out/v1_markers.txt"
unescape='s/&amp;/\&/g; s/&lt;/</g; s/&gt;/>/g'
{
  echo 'source($in_gds)'
  echo 'report("V1 rules of the ASAP7 deck", $report_file)'
  echo 'deep'
  echo 'verbose(true)'
  echo "threads(${V1_THREADS:-4})"
  tr -d '\r' < "$deck" | grep -E '^(m1|v1|m2) = input\('
  tr -d '\r' < "$deck" | awk '/^###   V1$/{f=1; next} /^###   V2$/{f=0} f{print} f && /^v1spaceortho.forget/{exit}'
} | sed "$unescape" > "$out/v1.drc"
grep -q 'output("V1.S.2"' "$out/v1.drc" || { echo "v1_rules: V1.S.2 not found in $deck" >&2; exit 2; }
klayout -b -r "$out/v1.drc" -rd in_gds="$gds" -rd report_file="$out/v1.lyrdb" > "$out/v1.log" 2>&1 \
  || { tail -5 "$out/v1.log" >&2; exit 2; }
${PYTHON_EXE:-python3} - "$out/v1.lyrdb" "$out/v1_markers.txt" <<'PY' || exit 2
import sys, xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
items = root.find('items')
if items is None:
    sys.exit('v1_rules: no items section in the report')
lines = []
for item in items.findall('item'):
    rule = item.findtext('category').strip("'")
    values = [v.text or '' for v in item.find('values').findall('value')]
    # first point of the first shape: 'edge-pair: (x,y;x,y)/(x,y;x,y)' or 'polygon: (x,y;...)'
    text = values[0] if values else ''
    try:
        x, y = text.split('(', 1)[1].split(';', 1)[0].split(',')[:2]
        x = float(x); y = float(y.rstrip(')'))
    except (IndexError, ValueError):
        sys.exit('v1_rules: unread marker %r' % text)
    lines.append('%s %.3f %.3f' % (rule, x, y))
with open(sys.argv[2], 'w') as f:
    f.write(''.join(l + '\n' for l in lines))
counts = {}
for l in lines:
    counts[l.split()[0]] = counts.get(l.split()[0], 0) + 1
print('v1_rules: %d markers %s' % (len(lines), ' '.join('%s=%d' % kv for kv in sorted(counts.items()))))
PY
judged=$(grep -cv '^V1.S.4 ' "$out/v1_markers.txt" || true)
echo "v1_rules: $judged markers of judged rules (V1.S.4 not judged)"
test "$judged" -eq 0
