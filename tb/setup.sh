root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
sim=${SIM:-$(sed -n 's/^SIM *= *//p' tools/tools.mk)}
if [ -z "$sim" ]; then
  echo "SIM is not set and tools/tools.mk does not define it" >&2
  exit 2
fi

# Neither simulator takes a parameter below the top from -G, so a skid depth
# is set by a defparam unit handed to the simulator as a second top.
depth_unit() {
  {
    echo "module cfe_depth_override;"
    for link in 0 1 2 3; do
      echo "  defparam cfe_tb.dut.u_link$link.RESP_SKID_DEPTH = $1;"
    done
    echo "endmodule"
  } > "$2"
}
