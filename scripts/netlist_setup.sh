# sourced by the simulation checks; the caller defines cannot_run

# cell models and a netlist in $work, from a netlist or a database
prepare_netlist() {
  local design=$1
  rm -rf "$work"
  mkdir -p "$work"
  scripts/cell_models.sh "$work/cells.v" || cannot_run "cell models"
  case "$design" in
    *.odb)
      netlist=$work/netlist.v
      scripts/write_netlist.sh "$design" "$netlist" || cannot_run "write_verilog failed"
      ;;
    *.v)
      netlist=$design
      ;;
    *)
      cannot_run "$design is neither a netlist nor a database"
      ;;
  esac
}
