#!/bin/sh
# ============================================================================
# board_session.sh
# Host commands against a running simulated board
# ============================================================================

# usage: board_session.sh HOST:PORT [CONFIG]
set -e
target=${1:-127.0.0.1:7601}
config=${2:-$(dirname "$0")/../../tests/cases/host_board.cfg}
control_host=${target%:*}
control_port=$((${target##*:} + 1))
cd "$(dirname "$0")/.."

run() {
    echo "\$ sfc_host $*"
    python3 -m sfc_host --sim "$target" "$@"
}

# ---- identity and registers
run id || echo "id exited with $?"
run read global.STATUS
run write global.SCRATCH 0x5A5A0001
run read 0x000C
run write flowtable.FT_COMMAND 1 || echo "write of an action field without --action exited with $?"

# ---- configuration
run configure "$config"
run configure "$config" --verify

# ---- traffic through the hanging rule, then the logs and counters
python3 - "$control_host" "$control_port" <<'EOF'
import sys
from sfc_host.transport import SimControl
control = SimControl(sys.argv[1], int(sys.argv[2]))
print(control.command("frames 0 6 64"))
print(control.command("frames 1 4 64"))
EOF
sleep 20
run exclog
run dump --every 2000 --count 2
