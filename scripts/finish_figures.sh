#!/usr/bin/env bash
# Holds the finish stage's figures to the specification's targets that the sign-off
# command does not measure: clock insertion delay and skew at every corner, and the
# SLVT share of the cells. A missing report or an unparsed figure fails.
set -euo pipefail
reports="${1:?usage: $0 REPORTS_DIR}"
status=0

summary="$reports/finish.rpt"
cells="$reports/finish_cells.rpt"
clock="$reports/finish_clock.rpt"
for file in "$summary" "$cells" "$clock"; do
  [[ -s "$file" ]] || { echo "figures: missing $file"; exit 1; }
done

# clock table rows: clock corner sinks min max skew sram result
rows=$(awk '$1 ~ /^(clk|ring_clk)$/ && NF == 8' "$clock")
[[ -n "$rows" ]] || { echo "figures: no clock rows in $clock"; exit 1; }
for corner in slow typical fast; do
  grep -q "^clk  *$corner " <<<"$rows" || { echo "figures: no clk row at $corner in $clock"; status=1; }
done
while read -r name corner sinks low high skew sram result; do
  case "$result" in
    pass) echo "clock $name $corner: insertion $high ps, skew $skew ps: pass" ;;
    FAIL) echo "clock $name $corner: insertion $high ps, skew $skew ps: FAIL"; status=1 ;;
    *) echo "figures: unparsed clock row: $name $corner $sinks $low $high $skew $sram $result"; status=1 ;;
  esac
done <<<"$rows"

slvt=$(sed -n 's/^slvt_share_pct \([0-9.]*\), limit \([0-9]*\): \(pass\|FAIL\)$/\1 \2 \3/p' "$cells")
[[ -n "$slvt" ]] || { echo "figures: no SLVT share in $cells"; exit 1; }
read -r share limit result <<<"$slvt"
echo "SLVT share $share% of cells, limit $limit%: $result"
[[ "$result" == pass ]] || status=1

utilization=$(sed -n 's/^core_utilization_pct \([0-9.]*\)$/\1/p' "$cells")
[[ -n "$utilization" ]] || { echo "figures: no utilization in $cells"; exit 1; }
echo "core utilization $utilization% (reported, no limit after placement)"

exit $status
