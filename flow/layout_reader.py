import os

import klayout.db as db


def setting(name):
    return os.environ[name].replace("|", " ").split()


def read_def(def_file, **options):
    technology = db.Technology()
    technology.load(os.environ["LAYER_MAP"])
    load_options = technology.load_layout_options
    lefdef = load_options.lefdef_config

    # the LEFs go by full paths, since the layer map's own paths count from the folder of the DEF
    lefdef.lef_files = [os.path.abspath(path) for path in
                        setting("TECH_LEF") + setting("SC_LEF") + setting("ADDITIONAL_LEFS")]
    lefdef.read_lef_with_def = False
    lefdef.paths_relative_to_cwd = True

    # every macro is read as an empty cell of its own name
    lefdef.macro_resolution_mode = 2

    # the caller's own settings
    for name, value in options.items():
        # an unknown name would only add a python attribute, which the reader never sees
        if not hasattr(db.LEFDEFReaderConfiguration, name):
            raise AttributeError(f"the DEF reader has no option {name}")
        setattr(lefdef, name, value)
    load_options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, load_options)
    return layout
