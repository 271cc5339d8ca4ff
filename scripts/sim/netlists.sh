#!/usr/bin/env bash
# Netlists for the simulation checks
# Writes build/sim/lane.v and build/sim/top.v from each level's final netlist, or from its placed database with a
# note when no final one exists yet. Every cell is named by its RVT twin, since the platform ships behavioural models
# for RVT only and the flavors differ in timing alone. NETLIST_LANE or NETLIST_TOP names another source (a .v or .odb).
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/sim
mkdir -p "$out"
: > "$out/netlists.txt.new"

# Write one level's netlist from the first source found
write_level() {
  local level=$1
  local given=$2
  local final_netlist=$3
  local final_database=$4
  local placed=$5
  local source=""
  local kind=""
  if [ -n "$given" ]; then
    source=$given
    kind="given"
  elif [ -f "$final_netlist" ]; then
    source=$final_netlist
    kind="final"
  elif [ -f "$final_database" ]; then
    source=$final_database
    kind="final"
  elif [ -f "$placed" ]; then
    source=$placed
    kind="placed"
    echo "netlists: NOTE no final netlist of the $level ($final_netlist, $final_database): reading the placed database"
  fi
  if [ -z "$source" ] || [ ! -f "$source" ]; then
    echo "netlists: no netlist or database of the $level"
    return 1
  fi

  # newer databases than the source are named, since they may hold newer RTL
  for other in "$placed" "$(dirname "$placed")/synth.v"; do
    if [ -f "$other" ] && [ "$other" != "$source" ] && [ "$other" -nt "$source" ]; then
      echo "netlists: NOTE $other is newer than $source"
    fi
  done

  # written again only when the source changed
  if [ -f "$out/$level.v" ] && [ "$out/$level.v" -nt "$source" ] && grep -qx "$level $source $kind" "$out/netlists.txt" 2>/dev/null; then
    echo "netlists: $level from $source ($kind), up to date"
  else
    case "$source" in
      *.odb)
        NETLIST_ODB=$source NETLIST_OUT=$out/$level.raw.v \
          openroad -threads 4 -no_splash -exit scripts/sim/write_netlist.tcl > "$out/$level.netlist.log" 2>&1 \
          || { cat "$out/$level.netlist.log"; return 1; }
        ;;
      *)
        cp "$source" "$out/$level.raw.v"
        ;;
    esac
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$out/$level.raw.v" > "$out/$level.v"
    echo "netlists: $level from $source ($kind, $(grep -c 'SDFH' "$out/$level.v") scan flops)"
  fi
  echo "$level $source $kind" >> "$out/netlists.txt.new"
}

write_level lane "${NETLIST_LANE:-}" build/lane/final.v build/lane/final.odb build/lane/3_place.odb
write_level top "${NETLIST_TOP:-}" build/top/final.v build/top/final.odb build/top/3_place.odb
mv "$out/netlists.txt.new" "$out/netlists.txt"
