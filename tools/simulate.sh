#!/bin/sh
# Runs the simulator on a testbench. Options of the project's own, each turned into the simulator's:
#   --top NAME         root module
#   --list FILE        file list, paths relative to the current folder
#   --param NAME=VALUE parameter of the root module
#   --netlist          gate-level run: cell timing paths and checks off
#   --seed N           seed
#   --threads N        at most N threads (4 by default)
# Other words are source files and plusargs. The exit status is the simulator's, which is nonzero on
# $error, a failed assertion or a crash.
set -u
command -v poppy > /dev/null || { echo "simulate: the simulator (poppy) is not installed"; exit 2; }

threads=4
set -- "$@" --end
while [ "$1" != --end ]; do
  case $1 in
    --top)     set -- "$@" --top "$2"; shift 2 ;;
    --list)    set -- "$@" -f "$2"; shift 2 ;;
    --param)   set -- "$@" -G "$2"; shift 2 ;;
    --netlist) set -- "$@" -nospecify; shift ;;
    --seed)    set -- "$@" --seed "$2"; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *)         set -- "$@" "$1"; shift ;;
  esac
done
shift
exec poppy sim --threads "$threads" "$@"
