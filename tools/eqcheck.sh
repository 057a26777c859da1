#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eqcheck.sh  Proof of one netlist against the RTL
# ----------------------------------------------------------------------------
# Usage: eqcheck.sh NAME NETLIST [REMOVED_PORTS [LOW_INPUTS]]
# The rest comes from the EQCHECK_* variables that tools/eqcheck.mk sets,
# EQCHECK_USED (a metal ECO's change list) optional.

set -euo pipefail

name=$1
netlist=$(realpath "$2")
removed_ports=${3:-}
low_inputs=${4:-}

tools_dir=$(realpath "$(dirname "$0")")
top=$EQCHECK_TOP
threads=$EQCHECK_THREADS

# eqcheck refuses a path through a symbolic link, and the build folder may
# be one, so the work folder is taken at its real place.
work=$(realpath -m "$EQCHECK_OUT")/$name
rm -rf "$work"
mkdir -p "$work/in" "$work/synth"

fail() {
  echo "eqcheck $name: $1" >&2
  [ -f "${2:-}" ] && tail -n 25 "$2" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries, clocks and resets
# ----------------------------------------------------------------------------

libraries=$(tclsh <<EOF
source $EQCHECK_SETUP
puts [concat [corner_libs SS \$layout_flavours] \$macro_libs]
EOF
)

read -r clocks resets < <(python3 - <<'EOF'
import json
design = json.load(open("design.json"))
clocks = ",".join(clock["port"] for clock in design["clocks"])
resets = [design["reset"]] + design.get("more_resets", [])
levels = ",".join(f"{reset['port']}:{0 if reset['active'] == 'low' else 1}" for reset in resets)
print(clocks, levels)
EOF
)

# ----------------------------------------------------------------------------
# Hints
# ----------------------------------------------------------------------------

# Stages and hints come from a second synthesis run, which must give the
# flow's netlist byte for byte.
SYNTH_SETUP=$EQCHECK_SETUP SYNTH_OUT=$work/synth SYNTH_THREADS=$threads \
SYNTH_RTL="$EQCHECK_RTL" SYNTH_SDC=$EQCHECK_SDC SYNTH_HINTS=$work/in/hints \
  gatesyn "$tools_dir/eqcheck_hints.tcl" > "$work/hints.log" 2>&1 \
  || fail "synthesis with hints failed" "$work/hints.log"
cmp -s "$work/synth/$top.v" "$EQCHECK_SYNTH" \
  || fail "synthesis with hints gave another netlist than $EQCHECK_SYNTH"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

ref_options=(--top "$top" --threads "$threads")
for library in $libraries; do ref_options+=(--lib "$library"); done
for port in $removed_ports; do ref_options+=(--remove-port "$port"); done

gatesyn ref "${ref_options[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
  $EQCHECK_RTL > "$work/ref.log" 2>&1 || fail "reference failed" "$work/ref.log"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Ports that the reference lacks become plain wires of the copy.
cp "$netlist" "$work/in/netlist.v"
for port in $removed_ports; do
  PORT=$port perl -0777 -i -pe '
    my $port = $ENV{PORT};
    s{(module\s+\w+\s*\()(.*?)(\)\s*;)}{
      my ($head, $list, $tail) = ($1, $2, $3);
      $head . join(",", grep { !/^\s*\Q$port\E\s*$/ } split(/,/, $list)) . $tail
    }se;
    s{^(\s*)output(\s*(?:\[[^\]]*\])?\s*\Q$port\E\s*;)}{$1wire$2}m;
  ' "$work/in/netlist.v"
done

# Spare cells hold nothing of the RTL, and leave the copy by their prefix,
# except those on the change list, which the proof must see.
# Each instance runs from its name's line to the line that ends in ");". A
# pattern over the whole file took 12 minutes here, so it goes line by line.
used=""
if [ -n "${EQCHECK_USED:-}" ]; then
  listing=$(python3 "$tools_dir/../scripts/spare_isolation.py" --print-used --used "$EQCHECK_USED") \
    || fail "$listing"
  used=$(echo "$listing" | cut -d " " -f 1)
fi
counts=$(USED="$used" perl -i -ne '
  BEGIN { %used = map { $_ => 1 } split " ", $ENV{USED} }
  if (!$inside && /^\s*\w+\s+\\?(spare_\S*?)\s*\(/) {
    if ($used{$1}) { $kept++ } else { $inside = 1; $count++ }
  }
  if ($inside) { $inside = !/\);\s*$/; next }
  print;
  END { print STDERR $count + 0, " ", $kept + 0, "\n" }
' "$work/in/netlist.v" 2>&1)
read -r spares kept <<< "$counts"
listed=$(echo $used | wc -w)
if [ "$kept" != "$listed" ]; then
  fail "$kept of the $listed cells of $EQCHECK_USED found in the netlist"
fi
echo "eqcheck $name: $spares spare cells removed from the netlist, $kept kept by the change list"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

quoted() { local word; for word in "$@"; do printf "'%s'\n" "$word"; done | paste -sd, | sed 's/,/, /g'; }

export EQCHECK_TOP=$top EQCHECK_THREADS=$threads
export EQCHECK_LIBRARIES=$(quoted $libraries)
export EQCHECK_CLOCKS=$(quoted ${clocks//,/ })
export EQCHECK_RESETS=$(echo "$resets" | sed 's/:/: /g; s/,/, /g')
export EQCHECK_CONSTANTS=$(for input in $low_inputs; do echo "$input: 0"; done | paste -sd, | sed 's/,/, /g')
envsubst '${EQCHECK_TOP} ${EQCHECK_LIBRARIES} ${EQCHECK_CLOCKS} ${EQCHECK_RESETS}
  ${EQCHECK_CONSTANTS} ${EQCHECK_THREADS} ${EQCHECK_WALL}' \
  < "$tools_dir/eqcheck.yaml.in" > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Only exit 0 is a pass. 1 is a difference, and 2 no answer, which a real
# fault can also give.
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -E 'Verdict|diagnosis' "$work/eqcheck.out" || tail -n 25 "$work/eqcheck.out"
echo "eqcheck $name: exit $status, $work"
exit $status
