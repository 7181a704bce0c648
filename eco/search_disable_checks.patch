--- a/scripts/check_floorplan.py
+++ b/scripts/check_floorplan.py
@@ -49,6 +49,7 @@
                 macro["size"] = (float(words[1]), float(words[3]))
             elif words[0] == "CLASS" and pin is None:
                 macro["class"] = words[1]
+                macro["subclass"] = words[2] if len(words) > 2 else ""
             elif words[0] == "PIN":
                 pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL", "rects": []})
             elif pin is not None and words[0] == "DIRECTION":
@@ -179,8 +180,10 @@
     core = design["core"]
     core_area = (core[2] - core[0]) * (core[3] - core[1])
     macro_area = sum(math.prod(lef[design["components"][name]["master"]]["size"]) for name in macros)
+    # fill cells of a routed layout take no part
     cell_area = sum(math.prod(lef[component["master"]]["size"]) for name, component in design["components"].items()
-                    if name not in macros and lef.get(component["master"], {}).get("class") == "CORE")
+                    if name not in macros and lef.get(component["master"], {}).get("class") == "CORE"
+                    and lef[component["master"]].get("subclass") != "SPACER")
     target = float(settings["CORE_UTILIZATION"])
     aspect = float(settings["CORE_ASPECT_RATIO"])
     planned = (float(settings["CELL_AREA"]) + macro_area) / (target / 100)
@@ -396,6 +399,9 @@
                         steps.append((inst, pin))
                     elif inst != "PIN" and pin == "A" and is_buffer(inst) and net_of.get((inst, "X")) not in visited | {None}:
                         stack.append(net_of[(inst, "X")])
+                    # timing repair of a routed layout also puts inverter pairs on a chain
+                    elif inst != "PIN" and pin == "A" and is_inverter(inst) and net_of.get((inst, "Y")) not in visited | {None}:
+                        stack.append(net_of[(inst, "Y")])
             if len(steps) != 1:
                 report.check("chains", False, f"chain {chain} forks or stops after {len(members)} flip-flops at net {net}")
                 break
