#!/usr/bin/env bash
# Timing and power sessions of the project's own checks
set -euo pipefail

# The router's timer reads the parasitics of a hierarchy in seconds, where
# sta takes minutes.
exec "${LAYPNR:-/usr/local/bin/laypnr}" -exit -no_splash -threads 4 "$1"
