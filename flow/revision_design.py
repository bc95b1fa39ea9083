"""Writes a design file of revision 2 from the released one: the sources of
the patched copy and the bench settings that revision 2 reads back."""

import json
import sys

COPY = 'build/revision2/'
IDCODE_VERSION = 2
REVISION = 2

design = json.load(open(sys.argv[1]))
design['files'] = [COPY + name for name in design['files']]
defines = design['bench'].get('defines', [])
settings = dict(item.split('=', 1) for item in defines)
idcode = int(settings.get('TPR_IDCODE', '1B7E0001'), 16)
config = int(settings.get('TPR_CONFIG', '00000002'), 16)
settings['TPR_IDCODE'] = f'{(idcode & 0x0FFFFFFF) | (IDCODE_VERSION << 28):08X}'
settings['TPR_CONFIG'] = f'{(config & ~0xF00) | (REVISION << 8):08X}'
settings['TPR_REVISION'] = str(REVISION)
order = [item.split('=', 1)[0] for item in defines] + [key for key in ('TPR_IDCODE', 'TPR_CONFIG', 'TPR_REVISION')
                                                      if key not in [item.split('=', 1)[0] for item in defines]]
design['bench']['defines'] = [f'{key}={settings[key]}' for key in order]


# LAYOUT OF THE FILE
# As the released design files: small tables of scalars on one line
def render(value, indent):
    pad = ' ' * indent
    if isinstance(value, dict) and all(not isinstance(item, (dict, list)) for item in value.values()) and indent >= 2:
        return json.dumps(value)
    if isinstance(value, dict):
        items = [f'{pad}  {json.dumps(key)}: {render(item, indent + 2)}' for key, item in value.items()]
        return '{\n' + ',\n'.join(items) + '\n' + pad + '}'
    if isinstance(value, list) and all(not isinstance(item, (dict, list)) for item in value) \
            and len(json.dumps(value)) < 120:
        return json.dumps(value)
    if isinstance(value, list) and value:
        items = [f'{pad}  {render(item, indent + 2)}' for item in value]
        return '[\n' + ',\n'.join(items) + '\n' + pad + ']'
    return json.dumps(value)


sys.stdout.write(render(design, 0) + '\n')
