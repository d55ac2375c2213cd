#!/usr/bin/env bash
# ==============================================================================
# eco_check.sh : extraction and electrical check at ss, tt and ff
# ==============================================================================

set -u
database=$1
tag=$2
mkdir -p "$MONDEGO_PARASITICS"
declare -A rules=([ss]=max [tt]=nom [ff]=min)

for corner in ss tt ff; do
    MONDEGO_DATABASE=$database MONDEGO_RULES=$MONDEGO_RULES.${rules[$corner]}.calibre \
    MONDEGO_SPEF=$MONDEGO_PARASITICS/${tag}_$corner.spef \
        $OPENROAD "$MONDEGO_FLOW/extract.tcl" > "$MONDEGO_PARASITICS/extract_${tag}_$corner.log" 2>&1 &
done
wait

status=0
for corner in ss tt ff; do
    log=$MONDEGO_PARASITICS/check_${tag}_$corner.log
    rm -f "$log"
    if [ -s "$MONDEGO_PARASITICS/${tag}_$corner.spef" ]; then
        MONDEGO_DATABASE=$database MONDEGO_CORNER=$corner MONDEGO_SPEF=$MONDEGO_PARASITICS/${tag}_$corner.spef \
            $OPENROAD "$MONDEGO_FLOW/eco_check.tcl" > "$log" 2>&1 || status=1
    else
        echo "FAIL: no parasitics at $corner" > "$log"
    fi
    grep -q "^Electrical check at $corner: pass" "$log" || status=1
    grep "^Electrical check" "$log" || echo "Electrical check at $corner: no result"
    grep "^FAIL" "$log" | head -n 10
done
exit $status
