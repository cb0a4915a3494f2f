#!/usr/bin/env bash
# ============================================================================
# stage_compare.sh  Stage outputs of two stage records side by side
# ============================================================================
# Usage: stage_compare.sh REFERENCE RECORD
# Exits 1 when an output of both records differs or one is missing in RECORD.

set -u

reference=$1
record=$2

awk '
  FNR <= 3 { next }
  NR == FNR { sums[$1 " " $2] = $4; order[++count] = $1 " " $2; next }
  { found[$1 " " $2] = $4; if (!(($1 " " $2) in sums)) extra[$1 " " $2] = $4 }
  END {
    differ = 0
    for (index_ = 1; index_ <= count; index_++) {
      key = order[index_]
      if (!(key in found))               { verdict = "missing"; differ++ }
      else if (found[key] == "missing")  { verdict = "missing"; differ++ }
      else if (found[key] == sums[key])  { verdict = "same" }
      else                               { verdict = "differs"; differ++ }
      printf "%-8s %-27s %s\n", substr(key, 1, index(key, " ") - 1), substr(key, index(key, " ") + 1), verdict
    }
    for (key in extra) {
      printf "%-8s %-27s new\n", substr(key, 1, index(key, " ") - 1), substr(key, index(key, " ") + 1)
    }
    printf "stage compare: %d of %d outputs of the reference differ or are missing in %s\n", differ, count, FILENAME
    exit differ > 0
  }' "$reference" "$record"
