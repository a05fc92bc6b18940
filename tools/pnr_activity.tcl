# Activity hooks of the router

namespace eval pnr {}

# Read a dump of nets as the activity of every pin on each net
# Without -nets laypnr matches only pins and ports by name, so a dump of the
# nets of each level would reach the ports alone.
proc pnr::read_net_activity {scope dump} {
  read_vcd -nets -scope $scope $dump
}
