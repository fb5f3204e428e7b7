import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_wires  # noqa: E402


def write(design, path):
    for net in design.nets:
        net.lines = net.render()
    eco_wires.write_design(design, path)
    print("faults: wrote %s" % path)


def numbers(element):
    return [int(word) for word in element.replace("(", " ").replace(")", " ").split() if word.lstrip("-").isdigit()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    start = eco_wires.Design(args.start_def)
    folder = Path(args.folder)
    edits = eco_wires.read_edits(args.edits)

    # Nets of the start design that gain a pin, and nets that lose one
    joined = [net for kind, _, _, net in edits if kind == "connect" and net in start.net_by_name]
    left = []
    for kind, inst, pin, _ in edits:
        if kind != "disconnect":
            continue
        for net in start.nets:
            if "( %s %s )" % (inst, pin) in " ".join(net.lines):
                left.append(net.name)
                break
    new_nets = [net for kind, _, _, net in edits if kind == "connect" and net not in start.net_by_name]
    if not joined or not left or not new_nets:
        sys.exit("faults: the edits need a joined, a left and a new net (%d, %d, %d)" % (len(joined), len(left), len(new_nets)))

    # BRANCH LEFT UNROUTED
    design = eco_wires.Design(args.out_def)
    net = design.net_by_name[joined[0]]
    net.elements = list(start.net_by_name[net.name].elements)
    write(design, folder / "fault_unrouted.def")

    # STUB LEFT ON THE MOVED PIN
    design = eco_wires.Design(args.out_def)
    net = design.net_by_name[left[0]]
    net.elements = list(start.net_by_name[net.name].elements)
    write(design, folder / "fault_stub.def")

    # METAL4 WIRE MOVED
    # The first Metal4 wire of any net, one track up
    design = eco_wires.Design(args.out_def)
    moved = False
    for net in design.nets:
        for index, element in enumerate(net.elements):
            words = element.split()
            if words and words[0] == "Metal4" and element.count("(") == 2:
                values = numbers(element)
                net.elements[index] = element.replace(" %d )" % values[-1], " %d )" % (values[-1] + 420), 1)
                moved = net.elements[index] != element
                break
        if moved:
            break
    if not moved:
        sys.exit("faults: no Metal4 wire to move")
    write(design, folder / "fault_metal4.def")

    # SHORT TO A NEIGHBOUR
    # A new net gets a copy of another net's Metal3 wire inside the new
    # net's own box.
    design = eco_wires.Design(args.out_def)
    target = design.net_by_name[new_nets[0]]
    points = [numbers(element) for element in target.elements]
    xs = [value for values in points for value in values[0::2]]
    ys = [value for values in points for value in values[1::2]]
    if not xs:
        sys.exit("faults: the new net %s has no wiring" % target.name)
    box = (min(xs) - 20000, min(ys) - 20000, max(xs) + 20000, max(ys) + 20000)
    copied = None
    for other in design.nets:
        if other.name == target.name:
            continue
        for element in other.elements:
            words = element.split()
            values = numbers(element)
            if words and words[0] == "Metal3" and element.count("(") == 2 and len(values) >= 2 \
                    and box[0] < values[0] < box[2] and box[1] < values[1] < box[3]:
                copied = (other.name, element)
                break
        if copied:
            break
    if not copied:
        sys.exit("faults: no Metal3 wire of another net near %s" % target.name)
    print("faults: copy of %s: %s" % copied)
    target.elements.append(copied[1])
    write(design, folder / "fault_short.def")


if __name__ == "__main__":
    main()
