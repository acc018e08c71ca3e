#!/bin/bash
# Runs the kit's extra DRC rules on one revision's final layout, which a release run leaves
# out: sign-off's drc check alone, without --release, into its own output folder. Beside
# it, every 30 s, the memory that the run's processes hold together (resident, summed over
# its process session), the largest of them and the machine's available memory go to
# OUT.mem, and the run's wall time and peaks to OUT.summary.
#
# usage: scripts/drc_extra.sh CONFIG OUT      e.g. soapberry_eco build/signoff/drc_extra_eco
set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 CONFIG OUT" >&2
  exit 2
fi
config=$1
out=$2
if [ ! -f "signoff/$config.toml" ]; then
  echo "drc-extra: no configuration signoff/$config.toml" >&2
  exit 2
fi
mkdir -p "$(dirname "$out")"
mem=$out.mem
summary=$out.summary
: > "$mem"
rm -f "$summary"

start=$(date +%s)
# Its own session, so that every process of the run can be found by the session id.
setsid signoff run "signoff/$config.toml" --only drc --out "$out" &
run=$!
sid=$run

peak_sum=0
peak_one=0
min_avail=
while kill -0 "$run" 2>/dev/null; do
  read -r sum one < <(ps -eo sid=,rss= | awk -v s="$sid" '$1 == s {t += $2; if ($2 > m) m = $2} END {printf "%d %d\n", t / 1024, m / 1024}')
  avail=$(awk '/^MemAvailable:/ {printf "%d", $2 / 1024}' /proc/meminfo)
  echo "$(date +%FT%T) run_mb=$sum largest_mb=$one available_mb=$avail" >> "$mem"
  [ "$sum" -gt "$peak_sum" ] && peak_sum=$sum
  [ "$one" -gt "$peak_one" ] && peak_one=$one
  if [ -z "$min_avail" ] || [ "$avail" -lt "$min_avail" ]; then min_avail=$avail; fi
  for _ in $(seq 30); do
    kill -0 "$run" 2>/dev/null || break
    sleep 1
  done
done
wait "$run"
status=$?
end=$(date +%s)

{
  echo "configuration: signoff/$config.toml"
  echo "output: $out"
  echo "exit status: $status"
  echo "wall time: $((end - start)) s"
  echo "peak memory of the run (sampled every 30 s): $peak_sum MB"
  echo "largest process: $peak_one MB"
  echo "least available on the machine: ${min_avail:-not sampled} MB"
} | tee "$summary"
exit "$status"
