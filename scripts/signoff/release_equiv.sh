#!/bin/sh
# Top netlist against a release's RTL

# Arguments: check name, release commit, netlist, synthesis stages, output folder, and a broken
# case (optional), which patches the reference further and must make the proof fail
if test $# -lt 5; then
  echo "FAIL  release equivalence: usage: release_equiv.sh NAME COMMIT NETLIST STAGES OUT [CASE]"
  exit 1
fi
name=$1
commit=$2
netlist=$3
stages=$4
out=$5
case_file=${6:-}
reference=$out/reference

# Check the inputs
for input in "$netlist" "$stages" $case_file; do
  if test ! -e "$input"; then
    echo "FAIL  $name: no $input"
    exit 1
  fi
done

# Rebuild the reference from the release commit: its rtl/ with its ECO's RTL patch
echo "$name: rtl/ of $commit with its eco/rtl.patch into $reference"
rm -rf "$out"
mkdir -p "$reference"
if ! git archive "$commit" rtl | tar -x -C "$reference"; then
  echo "FAIL  $name: cannot read rtl/ of $commit"
  exit 1
fi
if ! git show "$commit:eco/rtl.patch" > "$out/rtl.patch"; then
  echo "FAIL  $name: $commit has no eco/rtl.patch"
  exit 1
fi
if ! patch -d "$reference" -p1 --no-backup-if-mismatch < "$out/rtl.patch"; then
  echo "FAIL  $name: eco/rtl.patch of $commit does not apply"
  exit 1
fi

# Apply the RTL changes made since the release, each a patch that RELEASE_CHANGES names
for change in ${RELEASE_CHANGES:-}; do
  if test ! -s "$change"; then
    echo "FAIL  $name: no $change"
    exit 1
  fi
  echo "$name: $(head -n 1 "$change")"
  if ! patch -d "$reference" -p1 --no-backup-if-mismatch < "$change"; then
    echo "FAIL  $name: $change does not apply"
    exit 1
  fi
done
changes=""
if test -n "${RELEASE_CHANGES:-}"; then
  changes=" and $(echo $RELEASE_CHANGES | tr ' ' '\n' | xargs -n 1 basename | tr '\n' ' ' | sed 's/ $//')"
fi

# Break the reference where a case asks for it
if test -n "$case_file"; then
  echo "$name: $(head -n 1 "$case_file")"
  if ! patch -d "$reference" -p1 --no-backup-if-mismatch < "$case_file"; then
    echo "FAIL  $name: $case_file does not apply"
    exit 1
  fi
fi

# Prove the netlist equal to the reference, the partition a black box
echo "$name: $netlist against the reference, log $out/equiv.log"
bash tools/equiv.sh --rtl "$reference" rxa_top "$netlist" "$stages" "$out/work" > "$out/equiv.log" 2>&1
status=$?
grep '^equiv: ' "$out/equiv.log"

# Without a case only a proof passes
if test -z "$case_file"; then
  if test $status -eq 0 && grep -q '^equiv: rxa_top PASS$' "$out/equiv.log"; then
    echo "PASS  $name: $netlist equals rtl/ of $commit with its eco/rtl.patch$changes"
    exit 0
  fi
  echo "FAIL  $name: no proof that $netlist equals rtl/ of $commit with its eco/rtl.patch$changes"
  exit 1
fi

# With a case the proof must find a difference, at every place that the case expects
if test $status -eq 0 || ! grep -q '^equiv: rxa_top FAIL, not equivalent' "$out/equiv.log"; then
  echo "FAIL  $name: the check found no difference with $case_file"
  exit 1
fi
patterns=$(grep '^Expect: ' "$case_file" | cut -c9-)
if test -z "$patterns"; then
  echo "FAIL  $name: $case_file has no Expect line"
  exit 1
fi
echo "$patterns" | while read -r pattern; do
  grep -qE "$pattern" "$out/equiv.log" || echo "$pattern"
done > "$out/missing.txt"
if test -s "$out/missing.txt"; then
  echo "FAIL  $name: no line of $out/equiv.log matches '$(head -n 1 "$out/missing.txt")'"
  exit 1
fi
echo "PASS  $name: not equivalent with $(basename "$case_file"), at the points that it expects"
