#!/bin/sh
awk '
  $2 ~ /^[0-9.]+$/ && $3 ~ /_ASAP7_75t_/ {
    cells += $1
    if ($3 ~ /^(DFF|SDF|ASYNC_DFF)/) flops += $1
    if ($3 ~ /^ICG/) gates += $1
    if ($3 ~ /_SL$/) slvt += $1
    else if ($3 ~ /_L$/) lvt += $1
    else if ($3 ~ /_R$/) rvt += $1
  }
  / cells$/ { area = $2 }
  END {
    if (cells == 0) { print "no cells found"; exit 1 }
    printf "cells %d\nflops %d\nclock_gates %d\narea_um2 %.1f\n", cells, flops, gates, area
    printf "lvt %d\nrvt %d\nslvt %d\nslvt_pct %.1f\n", lvt, rvt, slvt, 100.0 * slvt / cells
  }' "$1"
