#!/bin/sh
# Trials of the rtl item on the derivative's first layout (a build of 3ec9f2c with make VARIANT=3lane), from the
# project's root: sign-off's rtl check alone on a stage's DEF, and on the clone stage with some registers left uncloned.
# Each trial gets a copy of the derivative's configuration that differs only in files.def, and a folder of its own.
# make rtl-trials runs it with the synthesis and layout commands of the project's tools in SYNTH and PNR.
# usage: SYNTH=... PNR=... sh runs/release_1_4/rtl_trials/trials.sh OUT
set -e
out=$1
mkdir -p "$out"
env="CLK_PERIOD_PS=1000 FLOW_GRADE_SETTINGS=flow/settings_3lane.tcl FLOW_BUILD=build/3lane/flow FLOW_SDC=constraints/func.sdc"
trial() {
  name=$1
  def=$2
  sed "s#^def = .*#def = \"$def\"#" signoff/fowey_asu_3lane.toml > "$out/$name.toml"
  signoff run "$out/$name.toml" --only rtl --out "$out/$name" > "$out/$name.log" 2>&1 || true
  grep -h '^PASS\|^FAIL\|^ERROR' "$out/$name.log" | sed "s/^/$name: /"
}
# the synthesized netlist as placed in the floorplan, and the stages of the layout
trial floorplan build/3lane/flow/floorplan.def
trial place build/3lane/flow/place.def
for stage in scan_stitch clone detail_place; do
  env $env TRIAL_ODB=build/3lane/flow/$stage.odb TRIAL_DEF="$out/$stage.def" \
    $PNR runs/release_1_4/rtl_trials/stage_def.tcl > "$out/$stage.def.log" 2>&1
  trial $stage "$out/$stage.def"
done
trial cts build/3lane/flow/cts.def
trial eco build/3lane/flow/eco.def
# the lane count alone: the derivative's sources without the scheduler hunks of three_lane/lanes_rtl.patch,
# synthesized and placed in the floorplan
rm -rf "$out/lanes_only" && mkdir -p "$out/lanes_only"
cp -r build/3lane/src "$out/lanes_only/src"
awk '/^--- a\/rtl\/asu_scheduler.sv/ { keep = 1 } keep' three_lane/lanes_rtl.patch > "$out/lanes_only/scheduler.patch"
patch -R -p1 -s -d "$out/lanes_only/src" < "$out/lanes_only/scheduler.patch"
sed "s#build/3lane/src#$out/lanes_only/src#g" build/3lane/design.json > "$out/lanes_only/design.json"
sources=$(python3 -c "import json; print(' '.join(json.load(open('$out/lanes_only/design.json'))['files']))")
CLK_PERIOD_PS=1000 $SYNTH fowey_asu "$out/lanes_only/synth" "constraints/func.sdc constraints/synth.sdc" $sources \
  > "$out/lanes_only/synth.log" 2>&1
mkdir -p "$out/lanes_only/flow"
env $env FLOW_BUILD="$out/lanes_only/flow" FLOW_NETLIST="$out/lanes_only/synth/fowey_asu.v" $PNR flow/floorplan.tcl \
  > "$out/lanes_only/flow/floorplan.log" 2>&1
sed -e "s#^design = .*#design = \"$out/lanes_only/design.json\"#" -e "s#^synth = .*#synth = \"$out/lanes_only/synth/fowey_asu.v\"#" \
  signoff/fowey_asu_3lane.toml > "$out/lanes_only.base.toml"
trial_config() {
  name=$1
  config=$2
  def=$3
  sed "s#^def = .*#def = \"$def\"#" "$config" > "$out/$name.toml"
  signoff run "$out/$name.toml" --only rtl --out "$out/$name" > "$out/$name.log" 2>&1 || true
  grep -h '^PASS\|^FAIL\|^ERROR' "$out/$name.log" | sed "s/^/$name: /"
}
trial_config lanes_only "$out/lanes_only.base.toml" "$out/lanes_only/flow/floorplan.def"

# the clone stage with registers left uncloned
for keep in 'u_plane_buffer.read_pointer*' 'u_scheduler.vq_issue*' 'u_scheduler.issue_seq*' \
  'u_scheduler.issue_seq??0??*' 'u_scheduler.issue_seq??1??*' 'u_scheduler.issue_seq??2??*'; do
  name=keep_$(echo "$keep" | tr -c 'a-z0-9\n' '_')
  env $env TRIAL_KEEP="$keep" TRIAL_DEF="$out/$name.def" \
    $PNR runs/release_1_4/rtl_trials/clone_trial.tcl > "$out/$name.def.log" 2>&1
  trial $name "$out/$name.def"
done
