"""Plane disable in the grant partition, written against the base layout.

The base was synthesized with every plane enabled, so its tournament has no
leaves to disable. The patched RTL puts a disabled plane behind every
enabled one where the tournament reads the stored order, and this writes
that gate behind each stored order flop first, so that the base tournament
is kept and the search finds the rest.
"""

import eco_patch

PLANES = 16


def prepatch(patch, base, new, mask):
    enabled, disabled = {}, {}
    for plane in range(PLANES):
        instance = new.registers["u_config.plane_disable[%d]" % plane]
        if instance not in patch.flop_instances:
            patch.add_flop(instance)
        output = new.design.pins[instance]["QN"]
        enabled[plane] = patch.realized[output]
        disabled[plane] = patch.inverter(enabled[plane], ~new.value[output] & mask)

    # Each enable and disable reaches 15 gates across the order bits, so the
    # flops and inverters that drive them are of the strongest size.
    strong = {new.registers["u_config.plane_disable[%d]" % plane] for plane in range(PLANES)}
    for entry in patch.flops:
        if entry[0] in strong:
            entry[1] = "SDFHx4_ASAP7_75t_L"
    made = {disabled[plane] for plane in range(PLANES)}
    patch.cells = [(name, "INVx8_ASAP7_75t_L" if master.startswith("INV") and pins.get("Y") in made else master, pins)
                   for name, master, pins in patch.cells]

    # Row i, column j holds 'plane i is ahead of plane j' for i < j, and the
    # base reads its complement from QN. Ahead of j is now also every
    # enabled i when j is disabled, and no disabled i when j is enabled.
    for row in range(PLANES):
        for column in range(row + 1, PLANES):
            instance = base.registers["u_select.row[%d].column[%d].stored.leads" % (row, column)]
            output = base.design.pins[instance]["QN"]
            loads = [(load, pin) for load, pin in base.design.loads.get(output, [])
                     if not (pin == "SI" and eco_patch.FLOP.match(base.design.masters[load]))]
            result = patch.new_net()
            patch.cells.append((patch.fresh("g"), "OA21x2_ASAP7_75t_R",
                                {"A1": output, "A2": disabled[row], "B": enabled[column], "Y": result}))
            for load, pin in loads:
                patch.connect(load, pin, result)
            # A moved buffer may also feed the next flop's scan input. That
            # input keeps the stored value, ungated, straight from the flop.
            for load, pin in loads:
                for flop, inverted in scan_inputs(base.design, load):
                    if inverted:
                        raise eco_patch.PatchError("scan input of %s reaches %s through an inverter"
                                                   % (flop, instance))
                    patch.connect(flop, "SI", output)


def scan_inputs(design, instance):
    """Scan inputs that a buffer or inverter reaches through buffers and
    inverters, each with whether the way there inverts."""
    found = []
    stack = [(instance, False)]
    seen = set()
    while stack:
        cell, inverted = stack.pop()
        master = design.masters[cell]
        if cell in seen or not (eco_patch.BUFFER.match(master) or eco_patch.INVERTER.match(master)):
            continue
        seen.add(cell)
        inverted ^= bool(eco_patch.INVERTER.match(master))
        for load, pin in design.loads.get(design.pins[cell]["Y"], []):
            if pin == "SI" and eco_patch.FLOP.match(design.masters[load]):
                found.append((load, inverted))
            else:
                stack.append((load, inverted))
    return found
