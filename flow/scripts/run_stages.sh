#!/usr/bin/env bash
# Layout stages with content keys

set -euo pipefail

# Take the level, the last stage to run and the stock flow's command line
level=$1
last=$2
shift 2
orfs=("$@")
flow_dir=$(cd "$(dirname "$0")/.." && pwd)
level_dir=$flow_dir/$level
scripts=$flow_dir/scripts
results=$FLOW_RESULTS

stages=(1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
        3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
        4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_report 6_gds)

# List the files that each stage reads besides the previous stage's database
stage_files() {
  case $1 in
    1_synth)
      echo "$FLOW_NETLIST $FLOW_SDC $level_dir/config.mk $level_dir/wire_rc.tcl $scripts/corners.mk $FLOW_EXTRA_INPUTS" ;;
    2_1_floorplan)
      echo "$flow_dir/hbp_slice/plan.tcl $level_dir/floorplan.tcl $level_dir/footprint.tcl $level_dir/pins.tcl $level_dir/macros.tcl"
      echo "$scripts/common.tcl $scripts/outline.tcl $scripts/pins.tcl $scripts/macro_columns.tcl $scripts/scan_swap.tcl $scripts/keep_nets.tcl" ;;
    2_2_floorplan_macro)
      echo "$level_dir/macros.tcl $scripts/macro_columns.tcl" ;;
    2_4_floorplan_pdn)
      echo "$level_dir/pdn.tcl $scripts/pdn_partition.tcl $scripts/spares.tcl" ;;
    3_3_place_gp)
      echo "$level_dir/scan.tcl $level_dir/spares_near.tcl $scripts/scan_stitch.tcl" ;;
    3_4_place_resized)
      echo "$level_dir/post_resize.tcl" ;;
    4_1_cts)
      echo "$level_dir/pre_cts.tcl $level_dir/post_cts.tcl $scripts/pre_cts.tcl $scripts/post_cts.tcl $scripts/scan_reorder.tcl $scripts/scan_stitch.tcl $scripts/timing_summary.tcl" ;;
    5_2_route)
      if [[ -f $level_dir/post_route.tcl ]]; then
        echo "$level_dir/post_route.tcl $ROUTED_REPAIR_HOOK"
      fi ;;
    5_1_grt)
      echo "$scripts/post_grt.tcl $scripts/timing_summary.tcl" ;;
    6_report)
      echo "$scripts/post_final.tcl $scripts/timing_summary.tcl" ;;
  esac
}

# Name the file that each stage writes last
stage_product() {
  case $1 in
    6_report) echo 6_final.def ;;
    6_gds) echo 6_final.gds ;;
    *) echo "$1.odb" ;;
  esac
}

# List the stock flow's targets of each stage, with the copies that later stages read
stage_targets() {
  case $1 in
    2_4_floorplan_pdn) echo do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc ;;
    3_5_place_dp) echo do-3_5_place_dp do-3_place do-3_place.sdc ;;
    4_1_cts) echo do-4_1_cts do-4_cts ;;
    5_3_fillcell) echo do-5_3_fillcell do-5_route do-5_route.sdc ;;
    6_1_fill) echo do-6_1_fill do-6_1_fill.sdc do-6_final.sdc ;;
    6_gds) echo do-gds ;;
    *) echo "do-$1" ;;
  esac
}

# Hash the settings given to the flow on its command line
# Each stage's key then hashes the previous key with the files that the stage
# reads, so an edit reruns its own stage and every later one, whatever the
# files' dates say.
key=$(printf '%s\n' "$FLOW_SETTINGS" | md5sum | cut -d' ' -f1)

mkdir -p "$results"
for stage in "${stages[@]}"; do
  files=()
  for file in $(stage_files "$stage"); do
    if [[ -f $file ]]; then
      files+=("$file")
    fi
  done
  key=$({ echo "$key"; cat "${files[@]}" /dev/null; } | md5sum | cut -d' ' -f1)

  # Keep a stage whose key is unchanged
  product=$results/$(stage_product "$stage")
  if [[ -f $product && -f $results/$stage.key && $(cat "$results/$stage.key") == "$key" ]]; then
    echo "[flow] $level $stage: unchanged, kept"
  else
    echo "[flow] $level $stage: running"
    rm -f "$results/$stage.key"
    start=$(date +%s)
    if [[ $stage == 1_synth ]]; then
      cp "$FLOW_NETLIST" "$results/1_2_yosys.v"
      cp "$FLOW_SDC" "$results/1_2_yosys.sdc"
    fi
    log=$results/$stage.make.log
    rm -f "$product"
    read -r -a targets <<< "$(stage_targets "$stage")"
    if ! "${orfs[@]}" "${targets[@]}" > "$log" 2>&1 || [[ ! -f $product ]]; then
      tail -40 "$log"
      echo "[flow] $level $stage: failed, see $log" >&2
      exit 1
    fi
    echo "$key" > "$results/$stage.key"
    echo "[flow] $level $stage: done in $(( $(date +%s) - start )) s"
  fi

  if [[ $stage == "$last" ]]; then
    exit 0
  fi
done
echo "[flow] unknown stage $last" >&2
exit 1
