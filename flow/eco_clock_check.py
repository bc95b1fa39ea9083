import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import covered, defined_vias, element_layers, layer_widths, statements, wiring  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--revised', required=True)
    parser.add_argument('--nets', nargs='+', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--layers', default='Metal2-Metal4', help='first and last metal of an added branch')
    args = parser.parse_args()

    first, last = (int(name.replace('Metal', '')) for name in args.layers.split('-'))
    allowed = {f'Metal{level}' for level in range(first, last + 1)}
    allowed |= {f'Via{level}' for level in range(first, last)} | {'Via1'}

    base_nets = statements(args.base, 'NETS')
    revised_nets = statements(args.revised, 'NETS')
    widths = layer_widths(args.tech_lef)
    base_vias = defined_vias(args.base)
    revised_vias = defined_vias(args.revised)
    failed = False
    for name in args.nets:
        if name not in base_nets or name not in revised_nets:
            raise SystemExit(f'FAIL clock branch: {name} is not in both DEFs')
        before = wiring(base_nets[name], base_vias)
        after = wiring(revised_nets[name], revised_vias)
        if not before:
            raise SystemExit(f'FAIL clock branch: {name} has no wiring in the base')
        lost = sorted(element for element in before if not covered(element, after, widths))
        added = sorted(element for element in after if not covered(element, before))
        astray = [element for element in added if not set(element_layers(element)) <= allowed]
        layers = sorted({layer for element in added for layer in element_layers(element)})
        print(f'clock branch: {name}: {len(before)} base pieces, {len(lost)} lost, {len(added)} added '
              f'on {" ".join(layers) or "no layer"}, {len(astray)} off {args.layers}')
        for element in lost[:10]:
            print(f'clock branch: {name} lost {element}')
        for element in astray[:10]:
            print(f'clock branch: {name} added off the branch layers {element}')
        if lost or astray or not added:
            failed = True
    print(f'{"FAIL" if failed else "PASS"} clock branch: {len(args.nets)} nets')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
