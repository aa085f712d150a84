#!/bin/bash
# Samples the machine's memory every INTERVAL seconds into FILE until it is
# stopped: time, memory in use and available, swap in use (MB), and the
# three processes with the largest resident sets. make signoff runs it
# beside its steps, and 'memory_log.sh --peak FILE' prints the peak.
set -u -o pipefail
if [ "${1:-}" = --peak ]; then
    file=${2:-}
    if [ ! -s "$file" ]; then
        echo "memory: no samples in '$file'" >&2
        exit 1
    fi
    awk '
        NF < 5 || $2 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || $4 !~ /^[0-9]+$/ { bad++; next }
        { n++; if ($2 > peak) { peak = $2; at = $1; top = "" ; for (i = 5; i <= NF; i++) top = top " " $i }
          if ($4 > swap) swap = $4 }
        END {
            if (bad > 0 || n == 0) { printf "memory: %d unreadable samples of %d\n", bad, n + bad; exit 1 }
            printf "memory: peak %.1f GB in use at %s over %d samples, swap in use at most %.1f GB; largest then:%s\n",
                peak / 1024, at, n, swap / 1024, top
        }' "$file"
    exit
fi
file=$1
interval=${2:-10}
while true; do
    read -r used available < <(free -m | awk '/^Mem:/ { print $3, $7 }')
    swap=$(free -m | awk '/^Swap:/ { print $3 }')
    largest=$(ps -eo rss=,comm= --sort=-rss | head -3 | awk '{ printf "%s:%dMB ", $2, $1 / 1024 }')
    echo "$(date -u +%FT%TZ) $used $available ${swap:-0} $largest" >> "$file"
    sleep "$interval"
done
