"""Plane disable in the grant partition, written against the base layout.

The base was synthesized with every plane enabled, so its tournament has no
leaves to disable. Instead the stored order is changed: a disabled plane
falls behind every enabled one, and the base tournament, fed the new order,
gives the first enabled plane. The search of eco_patch.py does the rest (the
runner-up choice, the shared window, the register read).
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
