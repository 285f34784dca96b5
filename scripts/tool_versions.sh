#!/usr/bin/env bash
# Tool versions

set -u -o pipefail

missing=0

report() {
    printf '%-26s %s\n' "$1" "$2"
}

fail() {
    report "$1" "MISSING: $2"
    missing=$((missing + 1))
}

# Print the first line of a tool's own version output
tool_version() {
    local name=$1
    shift
    if ! command -v "$1" > /dev/null; then
        fail "$name" "$1 is not on PATH"
        return
    fi
    local output
    if ! output=$("$@" 2>&1); then
        fail "$name" "'$*' failed"
        return
    fi
    local text
    text=$(printf '%s\n' "$output" | grep -m1 '[0-9]')
    if [ -z "$text" ]; then
        fail "$name" "'$*' printed no version"
        return
    fi
    report "$name" "$text"
}

# Digest a folder's files by their paths inside it, so that two copies
# of one release give the same digest wherever they are installed
folder_digest() {
    (cd "$1" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum | sha256sum | cut -c1-16)
}

# OpenROAD-flow-scripts, by its checkout or version file, else by content
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME" ]; then
    fail "OpenROAD-flow-scripts" "FLOW_HOME is not set to a folder"
else
    flow_root=$(cd "$FLOW_HOME/.." && pwd)
    if described=$(git -C "$flow_root" describe --tags --always --dirty 2> /dev/null); then
        report "OpenROAD-flow-scripts" "$described"
    elif [ -f "$flow_root/VERSION" ]; then
        report "OpenROAD-flow-scripts" "$(head -1 "$flow_root/VERSION")"
    else
        report "OpenROAD-flow-scripts" "no checkout or version file, content $(folder_digest "$FLOW_HOME")"
    fi
fi

# Tools on PATH
tool_version "OpenROAD" openroad -version
tool_version "Yosys" yosys -V
tool_version "Verilator" verilator --version
tool_version "Icarus Verilog" iverilog -V
tool_version "KLayout" klayout -v
tool_version "signoff" signoff --version
tool_version "Python" python3 --version
if command -v python3 > /dev/null; then
    if numpy_version=$(python3 -c 'import numpy; print(numpy.__version__)' 2> /dev/null); then
        report "NumPy" "$numpy_version"
    else
        fail "NumPy" "python3 cannot import numpy"
    fi
fi

# IHP SG13G2 kit, by its checkout or version file, else by the cell
# library's revision and the kit's content
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
    fail "IHP SG13G2" "PDK_ROOT does not hold ihp-sg13g2"
else
    kit=$PDK_ROOT/ihp-sg13g2
    notes=$kit/libs.ref/sg13g2_stdcell/doc/ReleaseNotes.txt
    if described=$(git -C "$kit" describe --tags --always --dirty 2> /dev/null); then
        report "IHP SG13G2" "$described"
    elif [ -f "$kit/VERSION" ]; then
        report "IHP SG13G2" "$(head -1 "$kit/VERSION")"
    elif [ -f "$notes" ]; then
        revision=$(sed -n 's/^Revision *: *//p' "$notes" | head -1)
        report "IHP SG13G2" "no checkout or version file, cells ${revision:-of unknown revision}, content $(folder_digest "$kit")"
    else
        fail "IHP SG13G2" "no checkout, version file or cell release notes in $kit"
    fi
fi

if [ "$missing" -gt 0 ]; then
    echo "tool versions FAIL: $missing missing"
    exit 1
fi
echo "tool versions PASS"
