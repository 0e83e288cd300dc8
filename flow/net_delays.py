# nextpnr post-route script: routed delay of every net sink, for scripts/worst_paths.py
import json
import os

nets = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    sinks = []
    for user in net.users:
        if user.cell is not None:
            sinks.append([user.cell.name, user.port, ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))])
    nets.append({"net": name, "driver": [net.driver.cell.name, net.driver.port], "sinks": sinks})

with open(os.environ["NET_DELAYS"], "w") as out:
    json.dump(nets, out)
