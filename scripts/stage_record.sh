#!/usr/bin/env bash
# ============================================================================
# stage_record.sh  Checksum and run time of every stage output
# ============================================================================
# Usage: stage_record.sh LANE_DIR TOP_DIR ECO_DIR HANDOFF_DIR OUT
# Exits 1 when an output is missing, after writing every other row.

set -u

lane=$1
top=$2
eco=$3
handoff=$4
out=$5

# Outputs in stage order
# Each row gives the level, the file in the level's folder and the names of
# its entry in the level's timing log, comma separated, since a rule with
# several targets logs whichever target make asked for. A "-" marks a further
# output of the row above, "untimed" a rule that keeps no time.
rows=(
  "lane    synth.v                      synth.v"
  "lane    floorplan.odb                floorplan.odb"
  "lane    tapcell.odb                  tapcell.odb"
  "lane    pdn.odb                      pdn.odb"
  "lane    global_place.odb             global_place.odb"
  "lane    resize.odb                   resize.odb"
  "lane    detail_place.odb             detail_place.odb"
  "lane    cts.odb                      cts.odb"
  "lane    global_route.odb             global_route.odb"
  "lane    route.odb                    route.odb"
  "lane    route.slow.spef              untimed"
  "lane    final.odb                    final.odb"
  "lane    final.def                    -"
  "lane    final.v                      -"
  "lane    final.gds                    final.gds"
  "lane    final.slow.spef              untimed"
  "lane    final.fast.spef              untimed"
  "lane    views/dpf_lane.lef           dpf_lane.lef"
  "lane    views/dpf_lane_slow.lib      dpf_lane_slow.lib"
  "lane    views/dpf_lane_typical.lib   dpf_lane_typical.lib"
  "lane    views/dpf_lane_fast.lib      dpf_lane_fast.lib"

  "top     synth.v                      synth"
  "top     floorplan.odb                floorplan"
  "top     pdn.odb                      pdn"
  "top     place.odb                    place"
  "top     cts.odb                      cts"
  "top     global_route.odb             global_route"
  "top     route.odb                    route"
  "top     route.slow.spef              untimed"
  "top     route.fast.spef              untimed"
  "top     eco.odb                      eco"
  "top     eco.slow.spef                untimed"
  "top     eco.fast.spef                untimed"
  "top     eco2.odb                     eco2"
  "top     final.odb                    final"
  "top     final.def                    -"
  "top     final.v                      -"
  "top     final.slow.spef              untimed"
  "top     final.typical.spef           untimed"
  "top     final.fast.spef              untimed"
  "top     final.gds                    gds"

  "eco     synth.v                      untimed"
  "eco     final.odb                    patch"
  "eco     final.def                    -"
  "eco     final.v                      -"
  "eco     final.slow.spef              untimed"
  "eco     final.typical.spef           untimed"
  "eco     final.fast.spef              untimed"
  "eco     final.gds                    gds"

  "handoff dpf_top.gds                  untimed"
  "handoff dpf_top.lef                  dpf_top.lef"
  "handoff dpf_top_slow.lib             dpf_top_slow.lib"
  "handoff dpf_top_typical.lib          dpf_top_typical.lib"
  "handoff dpf_top_fast.lib             dpf_top_fast.lib"
  "handoff dpf_top.v                    dpf_top.v,dpf_top.pg.v"
  "handoff dpf_top.pg.v                 -"
  "handoff dpf_lane.v                   dpf_lane.v,dpf_lane.pg.v"
  "handoff dpf_lane.pg.v                -"
  "handoff dpf_top.slow.spef            untimed"
  "handoff dpf_top.typical.spef         untimed"
  "handoff dpf_top.fast.spef            untimed"
  "handoff dpf_lane.slow.spef           dpf_lane.slow.spef"
  "handoff dpf_lane.typical.spef        dpf_lane.typical.spef"
  "handoff dpf_lane.fast.spef           dpf_lane.fast.spef"
  "handoff dpf_top.func.sdc             dpf_top.func.sdc,dpf_top.func.model.sdc,dpf_top.func.check.sdc"
  "handoff dpf_top.shift.sdc            dpf_top.shift.sdc,dpf_top.shift.model.sdc,dpf_top.shift.check.sdc"
)

declare -A folder=([lane]=$lane [top]=$top [eco]=$eco [handoff]=$handoff)

# The lane and the hand-off append one line a target to runtime.txt, the top
# writes one /usr/bin/time file a stage. The latest entry is taken.
seconds() {
  local level=$1 keys=$2 value=
  if [ "$keys" = - ] || [ "$keys" = untimed ]; then
    echo "$keys"
    return
  fi
  if [ "$level" = top ] || [ "$level" = eco ]; then
    if [ -f "${folder[$level]}/logs/$keys.time" ]; then
      value=$(sed -n 's/^[^:]*: \([0-9.]*\) s,.*/\1/p' "${folder[$level]}/logs/$keys.time")
    fi
  elif [ -f "${folder[$level]}/runtime.txt" ]; then
    value=$(awk -v keys="$keys" 'BEGIN { split(keys, list, ","); for (i in list) wanted[list[i]] = 1 }
                                 $2 in wanted && $4 == "s" { time = $3 } END { print time }' "${folder[$level]}/runtime.txt")
  fi
  echo "${value:-none}"
}

commit=$(git describe --always --dirty 2>/dev/null || echo unknown)
missing=0
mkdir -p "$(dirname "$out")"

{
  echo "# Generated by make stage-record (scripts/stage_record.sh) from $lane, $top, $eco and $handoff at commit $commit"
  echo "# Seconds are the latest entry of the level's timing log; none means that the log has no entry"
  printf "%-8s %-27s %9s  %s\n" level file seconds sha256
  for row in "${rows[@]}"; do
    read -r level file keys <<< "$row"
    path=${folder[$level]}/$file
    if [ -f "$path" ]; then
      sum=$(sha256sum "$path" | cut -d' ' -f1)
    else
      sum=missing
      missing=$((missing + 1))
    fi
    printf "%-8s %-27s %9s  %s\n" "$level" "$file" "$(seconds "$level" "$keys")" "$sum"
  done
} > "$out"

if [ $missing -gt 0 ]; then
  echo "stage record: $missing outputs missing, see $out"
  exit 1
fi
echo "stage record: ${#rows[@]} outputs in $out"
