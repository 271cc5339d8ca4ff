#!/bin/sh
# Top-level smoke bench
# Arguments, if any, are folders searched for modules before rtl/.
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/top_rtl}
mkdir -p "$out"

search=""
for folder in "$@"; do
  search="$search -y $folder"
done

echo "building top smoke bench in $out"
verilator --binary --timing -j 4 --top-module top_smoke -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" $search -y rtl -y tb/macros -y tb/cells +libext+.sv+.v \
  rtl/are_pkg.sv tests/unit/top_smoke.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

echo "running top smoke bench"
"$out/obj/Vtop_smoke" | tee "$out/run.log"
grep -q "^PASS top smoke" "$out/run.log"
