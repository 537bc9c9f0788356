#!/bin/sh
# ----------------------------------------------------------------------------
# openroad_jemalloc.sh  OpenROAD with the jemalloc allocator
# ----------------------------------------------------------------------------
# The detailed route runs through this script (OPENROAD_EXE of the route
# step in the Makefile); the ECO stage and the parity ECO do not, since the
# ECO stage stopped on signal 11 under jemalloc (run record, section 5.1).
# On the 1.1 candidate's global-route database, on 7 threads, the router
# with jemalloc gave the same violations at each step as with the C
# library's allocator, finished pin access in 5 min 47 s against 8 min
# 06 s and a fifth of pass 0 in 6 min 33 s against 7 min 17 s, and held
# 5.4 GB at three tenths of pass 0 against 16.6 GB (trials J1, A2 and A0,
# runs/release_1_1_trials.rst, section 6).
# The library comes from Debian's libjemalloc2; without it the step stops.
lib=${JEMALLOC_LIB:-/usr/lib/x86_64-linux-gnu/libjemalloc.so.2}
if [ ! -r "$lib" ]; then
  echo "openroad_jemalloc.sh: $lib not found (Debian package libjemalloc2)" >&2
  exit 1
fi
LD_PRELOAD="$lib${LD_PRELOAD:+:$LD_PRELOAD}" exec openroad "$@"
