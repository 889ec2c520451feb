#!/usr/bin/env bash
# Scan shift simulation of the top with its partitions' netlists
exec scripts/scan_shift.sh --top "$@"
