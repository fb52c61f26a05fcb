# ------------------------------------------------------------------
# netlist_mutant.py  Broken netlist copies for the check self-tests
# ------------------------------------------------------------------
# python3 checks/netlist_mutant.py scan-cut NETLIST CHAINS_JSON CHAIN:POSITION OUT_DIR
# python3 checks/netlist_mutant.py scan-swap NETLIST CHAINS_JSON CHAIN:POSITION CHAIN:POSITION OUT_DIR
# python3 checks/netlist_mutant.py keep-start NETLIST PORT OUT_DIR

import json
import os
import re
import sys

from verilog_netlist import FLOP, Netlist, NetlistError, plain


class MutantError(Exception):
    pass


def statement_span(text, instance):
    match = re.search(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\(", text, flags=re.MULTILINE)
    if not match:
        raise MutantError(f"instance {plain(instance)} not found in the netlist text")
    end = text.index(";", match.end())
    return match.start(), end


def set_pin(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise MutantError(f"instance {plain(instance)}: {count} connections of pin {pin}")
    return text[:start] + statement + text[end:]


def chain_flop(chains, spec):
    chain, position = (int(word) for word in spec.split(":"))
    flops = chains[chain]["flops"]
    if not 0 < position < len(flops):
        raise MutantError(f"chain {chain} has no inner flop {position}")
    return chain, flops[position]


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    arguments = sys.argv[2:]
    shapes = {"scan-cut": 4, "scan-swap": 5, "keep-start": 3}
    if shapes.get(command) != len(arguments):
        print("netlist mutant: FAIL, usage: netlist_mutant.py scan-cut NETLIST CHAINS_JSON CHAIN:POSITION OUT_DIR"
              " | scan-swap NETLIST CHAINS_JSON CHAIN:POSITION CHAIN:POSITION OUT_DIR | keep-start NETLIST PORT OUT_DIR")
        return 1
    source, out_dir = arguments[0], arguments[-1]
    try:
        with open(source) as handle:
            text = handle.read()
        netlist = Netlist(source)

        # ------------------------------------------------------------------
        # Scan connections
        # ------------------------------------------------------------------
        if command in ("scan-cut", "scan-swap"):
            with open(arguments[1]) as handle:
                chains = json.load(handle)
            if command == "scan-cut":
                chain, flop = chain_flop(chains, arguments[2])
                text = set_pin(text, flop, "SI", "1'b0")
                mutation = {"text": f"SI of {plain(flop)} (chain {chain}, {arguments[2]}) tied low",
                            "chains": [chain]}
            else:
                first_chain, first = chain_flop(chains, arguments[2])
                second_chain, second = chain_flop(chains, arguments[3])
                if first_chain == second_chain:
                    raise MutantError("a swap needs two chains")
                first_net, second_net = netlist.pin(first, "SI"), netlist.pin(second, "SI")
                text = set_pin(text, first, "SI", second_net)
                text = set_pin(text, second, "SI", first_net)
                mutation = {"text": f"SI nets of {plain(first)} (chain {arguments[2]}) and {plain(second)} "
                                    f"(chain {arguments[3]}) swapped",
                            "chains": [first_chain, second_chain]}

        # ------------------------------------------------------------------
        # Register behind an output
        # ------------------------------------------------------------------
        # The register's D takes its own QN, so it never leaves its start
        # state, as if its reset term had been removed. The reset
        # synchronizers are passed over because they feed every output.
        else:
            port = arguments[1]
            net, passed, inverted = netlist.source(port)
            gate = next((name for name, (cell, pins) in netlist.instances.items() if pins.get("Y") == net), None)
            if gate is None:
                raise MutantError(f"no gate drives {port}")
            register = None
            for pin, input_net in netlist.instances[gate][1].items():
                if pin == "Y" or not isinstance(input_net, str):
                    continue
                found, passed, inverted = netlist.source(input_net)
                driver = netlist.drivers.get(found)
                if driver and FLOP.match(netlist.cell(driver[0])) and not plain(driver[0]).startswith("u_rst_"):
                    register = driver[0]
                    break
            if register is None:
                raise MutantError(f"no register behind the gate {plain(gate)} that drives {port}")
            text = set_pin(text, register, "D", netlist.pin(register, "QN"))
            mutation = {"text": f"D of {plain(register)}, behind {port}, fed from its own QN", "outputs": [port]}
    except (OSError, NetlistError, MutantError, KeyError, ValueError) as error:
        print(f"netlist mutant: FAIL, {error}")
        return 1

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "netlist.v"), "w") as handle:
        handle.write(text)
    with open(os.path.join(out_dir, "mutation.json"), "w") as handle:
        json.dump(mutation, handle)
    print(f"netlist mutant: {mutation['text']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
