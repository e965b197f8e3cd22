# Global route reserves of harq_rx

# Share of each layer's tracks held back at the global route, at least the platform's 0.25
# Larger reserves on the pin layers (0.50 on M2, 0.45 on M3, 0.30 on M4) took the third round's global route from 52%
# to 59% of M2's remaining tracks but 9.5% more wire and 12.8% more vias, and its setup before repair at SS from
# -279.6 to -503.1 ps (backend-09), so every layer keeps the platform's reserve.
set global_route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
