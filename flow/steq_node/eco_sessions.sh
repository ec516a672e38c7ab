#!/bin/bash
# Sessions of the node's ECO
# Runs flow/steq_node/eco.tcl by the platform's 'run' target, and again while
# a session ends on a pin without access and leaves its note
# 6_eco_resume.tcl beside 6_eco_route.odb (see eco_pass_detail in eco.tcl).
# A session that fails without that note fails the stage, and so does a
# fifth session that leaves one.
# $1 the ECO's results folder; the rest is the make command, without
# RUN_LOG_NAME_STEM and the target.
set -u -o pipefail
results=$1
shift
rm -f "$results/6_eco_resume.tcl" "$results/6_eco_route.odb"
for session in 0 1 2 3 4; do
  stem=6_eco
  if [ "$session" -gt 0 ]; then
    stem=6_eco_s$session
  fi
  if "$@" RUN_LOG_NAME_STEM=$stem run; then
    if [ -f "$results/6_eco_resume.tcl" ]; then
      echo "eco_sessions: session $session passed but left $results/6_eco_resume.tcl" >&2
      exit 1
    fi
    exit 0
  fi
  if [ ! -f "$results/6_eco_resume.tcl" ]; then
    echo "eco_sessions: session $session failed" >&2
    exit 1
  fi
  echo "eco_sessions: session $session stopped on a pin without access; next session"
done
echo "eco_sessions: pins without access after 5 sessions" >&2
exit 1
