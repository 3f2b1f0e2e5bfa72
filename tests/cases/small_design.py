"""DEF and LEF text of the small designs that the bad cases are made of."""


def write_def(path, design, ports, components, nets):
    """ports: (name, INPUT or OUTPUT); components: (name, master); nets: name to (instance or PIN, pin)."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 40000 ) ;", ""]
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master in components:
        lines.append(f"    - {name} {master} + PLACED ( 1080 1080 ) N ;")
    lines += ["END COMPONENTS", ""]
    port_nets = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                port_nets[pin] = net
    lines.append(f"PINS {len(ports)} ;")
    for name, direction in ports:
        lines.append(f"    - {name} + NET {port_nets[name]} + DIRECTION {direction} + USE SIGNAL ;")
    lines += ["END PINS", ""]
    lines.append(f"NETS {len(nets)} ;")
    for net, pins in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {owner} {pin} )" for owner, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_lef(path, macro, ports):
    """An abstract with one small M4 shape for each port."""
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", f"MACRO {macro}",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  SIZE 20 BY 20 ;"]
    for index, (name, direction) in enumerate(ports):
        x = 0.2 + 0.4 * index
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M4 ;", f"        RECT {x:.3f} 0.000 {x + 0.1:.3f} 0.100 ;", "    END",
                  f"  END {name}"]
    lines += [f"END {macro}", "", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
