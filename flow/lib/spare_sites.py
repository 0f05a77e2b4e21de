#!/usr/bin/env python3
# ==============================================================================
# spare_sites.py : spare cluster sites that cover the logic
# ==============================================================================
"""Chooses the sites of the spare clusters of a level.

Reads the logic that a change can touch (one cell a line: x y region, in
um) and the places where a cluster may stand, and writes one site a line:
region x y. Every cell must end with the clusters that each design case
asks for within its reach. Each region first gets the site that serves
most of its own cells, then sites are added where they serve most unmet
cells, and sites that no cell needs are dropped again. Places where later
stages may put cells count as cells of no region. Where a design case must
hold with one spare used, some clusters then carry a reserve, the fourth
field of a site's line.
"""

import argparse
import heapq
import sys
from collections import Counter, defaultdict


def read_cells(path, step):
    weights = Counter()
    regions = defaultdict(Counter)
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError('%s:%d: expected x y region' % (path, number))
            x, y = float(fields[0]), float(fields[1])
            key = (int(x // step), int(y // step))
            weights[key] += 1
            regions[key][fields[2]] += 1
    if not weights:
        raise ValueError('no cell in %s' % path)
    return weights, regions


def read_candidates(path, step):
    sites = set()
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError('%s:%d: expected x y' % (path, number))
            sites.add((int(float(fields[0]) // step), int(float(fields[1]) // step)))
    if not sites:
        raise ValueError('no candidate site in %s' % path)
    return sorted(sites)


def read_places(path, step, weights):
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError('%s:%d: expected x y' % (path, number))
            weights[(int(float(fields[0]) // step), int(float(fields[1]) // step))] += 1
            count += 1
    if not count:
        raise ValueError('no place in %s' % path)
    return count


def diamond(radius_bins):
    return [(dx, dy) for dx in range(-radius_bins, radius_bins + 1)
            for dy in range(-radius_bins + abs(dx), radius_bins - abs(dx) + 1)]


class Cover:
    def __init__(self, weights, cases, step):
        self.weights = weights
        self.step = step
        # Each case: offsets within its reach and the clusters it needs
        self.cases = [(diamond(int(reach // step)), need) for reach, need in cases]
        self.have = [Counter() for _ in cases]

    def gain(self, site, only=None):
        x, y = site
        total = 0
        for index, (offsets, need) in enumerate(self.cases):
            have = self.have[index]
            for dx, dy in offsets:
                key = (x + dx, y + dy)
                weight = self.weights.get(key) if only is None else only.get(key)
                if weight and have[key] < need:
                    total += weight
        return total

    def add(self, site, sign=1):
        x, y = site
        for index, (offsets, _) in enumerate(self.cases):
            have = self.have[index]
            for dx, dy in offsets:
                key = (x + dx, y + dy)
                if key in self.weights:
                    have[key] += sign

    def unmet(self):
        return sum(weight for key, weight in self.weights.items()
                   for index, (_, need) in enumerate(self.cases) if self.have[index][key] < need)

    def short(self, key):
        return any(self.have[index][key] < need for index, (_, need) in enumerate(self.cases))

    def needed(self, site):
        """True when some cell falls short once this site is taken away."""
        x, y = site
        for index, (offsets, need) in enumerate(self.cases):
            have = self.have[index]
            for dx, dy in offsets:
                key = (x + dx, y + dy)
                if key in self.weights and have[key] < need:
                    return True
        return False


def best_site(cover, candidates, only=None):
    best, best_gain = None, 0
    for site in candidates:
        gain = cover.gain(site, only)
        if gain > best_gain:
            best, best_gain = site, gain
    return best


def lattice(candidates, reach, square, ox, oy):
    """Sites whose reach diamonds tile the plane (one site within reach of
    every point), or a square grid of the reach (two sites within reach of
    every point), each snapped to the nearest candidate."""
    allowed = set(candidates)
    pull = max(2, reach // 2)
    xs = [site[0] for site in candidates]
    ys = [site[1] for site in candidates]
    sites = []
    for m in range((min(xs) - ox) // reach - 1, (max(xs) - ox) // reach + 2):
        for n in range((min(ys) - oy) // reach - 1, (max(ys) - oy) // reach + 2):
            if (m + n) % 2 and not square:
                continue
            x, y = ox + m * reach, oy + n * reach
            # A site beyond the edge of the rows moves in to the nearest
            # place within half the reach, to serve the cells at the edge.
            near = [(abs(dx) + abs(dy), (x + dx, y + dy)) for dx in range(-pull, pull + 1)
                    for dy in range(-pull, pull + 1) if (x + dx, y + dy) in allowed]
            if near and min(near)[1] not in sites:
                sites.append(min(near)[1])
    return sites


def prune(cover, sites):
    """Drops the sites that no cell needs, the last first."""
    for index in range(len(sites) - 1, -1, -1):
        site = sites[index]
        cover.add(site, -1)
        if cover.needed(site):
            cover.add(site)
        else:
            del sites[index]


def fill(cover, candidates, sites):
    """Greedy cover of the cells still short, gains refreshed only when a
    site comes to the top."""
    short = [key for key in cover.weights if cover.short(key)]
    if not short:
        return
    reach = max(max(abs(dx) + abs(dy) for dx, dy in offsets) for offsets, _ in cover.cases)
    x0 = min(key[0] for key in short) - reach
    x1 = max(key[0] for key in short) + reach
    y0 = min(key[1] for key in short) - reach
    y1 = max(key[1] for key in short) + reach
    near = [site for site in candidates if x0 <= site[0] <= x1 and y0 <= site[1] <= y1]
    queue = [(-cover.gain(site), site) for site in near]
    heapq.heapify(queue)
    while queue:
        negative, site = heapq.heappop(queue)
        if negative == 0:
            break
        gain = cover.gain(site)
        if gain == 0:
            continue
        if queue and gain < -queue[0][0]:
            heapq.heappush(queue, (-gain, site))
            continue
        cover.add(site)
        sites.append(site)


def reserve(weights, sites, cases, content, extra, step):
    """Marks the fewest sites whose clusters carry a reserve, so that every
    cell finds each case's gates and flops within reach, greedily by the
    short cells that a reserve serves."""
    base_gates, base_flops = content
    extra_gates, extra_flops = extra
    shapes = [(diamond(int(reach // step)), gates, flops) for reach, gates, flops in cases]
    near = [defaultdict(list) for _ in cases]
    for index, site in enumerate(sites):
        for number, (offsets, _, _) in enumerate(shapes):
            for dx, dy in offsets:
                near[number][(site[0] + dx, site[1] + dy)].append(index)
    marked = set()

    def short(key, number):
        _, gates, flops = shapes[number]
        around = near[number].get(key, ())
        reserves = sum(1 for index in around if index in marked)
        have_gates = len(around) * base_gates + reserves * extra_gates
        have_flops = len(around) * base_flops + reserves * extra_flops
        return have_gates < gates or have_flops < flops

    pending = {(key, number) for key in weights for number in range(len(cases)) if short(key, number)}
    while pending:
        gain = Counter()
        for key, number in pending:
            for index in near[number].get(key, ()):
                if index not in marked:
                    gain[index] += weights[key]
        if not gain:
            break
        best = gain.most_common(1)[0][0]
        marked.add(best)
        pending = {item for item in pending if short(*item)}
    unmet = sum(weights[key] for key, _ in pending)
    return marked, unmet


def region_of(site, regions, reach_bins):
    count = Counter()
    x, y = site
    for dx, dy in diamond(reach_bins):
        count.update(regions.get((x + dx, y + dy), {}))
    return count.most_common(1)[0][0] if count else None


def verify(cells_path, spares_path, cases):
    """Counts the cells that have fewer spare gates or flops within a
    case's reach than it asks for, by exact places."""
    bucket = 5.0
    spares = defaultdict(list)
    with open(spares_path) as handle:
        for line in handle:
            x, y, kind = line.split()
            spares[(int(float(x) // bucket), int(float(y) // bucket))].append((float(x), float(y), kind))
    short = Counter()
    least = {}
    total = 0
    with open(cells_path) as handle:
        for line in handle:
            fields = line.split()
            x, y = float(fields[0]), float(fields[1])
            total += 1
            for reach, gates, flops in cases:
                span = int(reach // bucket) + 1
                bx, by = int(x // bucket), int(y // bucket)
                found = Counter()
                for dx in range(-span, span + 1):
                    for dy in range(-span, span + 1):
                        for sx, sy, kind in spares.get((bx + dx, by + dy), ()):
                            if abs(sx - x) + abs(sy - y) <= reach:
                                found[kind] += 1
                key = (reach, gates, flops)
                low = least.get(key, (found['gate'], found['flop']))
                least[key] = (min(low[0], found['gate']), min(low[1], found['flop']))
                if found['gate'] < gates or found['flop'] < flops:
                    short[key] += 1
    return total, short, least


def main():
    if len(sys.argv) > 1 and sys.argv[1] == 'verify':
        checker = argparse.ArgumentParser()
        checker.add_argument('verify')
        checker.add_argument('--cells', required=True)
        checker.add_argument('--spares', required=True)
        checker.add_argument('--case', action='append', required=True, help='REACH_UM:GATES:FLOPS')
        checker.add_argument('--what', default='cells', help='what the points of --cells are')
        arguments = checker.parse_args()
        cases = [tuple(float(part) if index == 0 else int(part) for index, part in enumerate(text.split(':')))
                 for text in arguments.case]
        total, short, least = verify(arguments.cells, arguments.spares, cases)
        print('spare reach: %d %s, %s' % (total, arguments.what, ', '.join(
            '%d short of %d gates and %d flops at %g um (least %d and %d)' %
            ((short[case], case[1], case[2], case[0]) + least.get(case, (0, 0))) for case in cases)))
        return 1 if sum(short.values()) else 0

    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', required=True)
    parser.add_argument('--candidates', required=True)
    parser.add_argument('--case', action='append', required=True,
                        help='REACH_UM:CLUSTERS, the reach less the margin')
    parser.add_argument('--seed', action='append', default=[], help='regions that get a site of their own')
    parser.add_argument('--zone', action='append', default=[],
                        help='NAME:X0:X1, a band of the core that gets a site of its own and names the sites in it')
    parser.add_argument('--places', help='places where later stages may put cells, x y a line')
    parser.add_argument('--content', help='GATES:FLOPS of one cluster')
    parser.add_argument('--reserve', help='GATES:FLOPS that a cluster with a reserve carries more')
    parser.add_argument('--reserve-case', action='append', default=[],
                        help='REACH_UM:GATES:FLOPS that must hold with one spare used, the reach less the margin')
    parser.add_argument('--step', type=float, default=1.0)
    parser.add_argument('--offset-step', type=float, default=2.0)
    parser.add_argument('--finished', type=int, default=6, help='lattice offsets completed by the greedy cover')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    step = arguments.step
    cases = []
    for text in arguments.case:
        reach, need = text.split(':')
        cases.append((float(reach), int(need)))
    weights, regions = read_cells(arguments.cells, step)
    places = read_places(arguments.places, step, weights) if arguments.places else 0
    candidates = read_candidates(arguments.candidates, step)
    cover = Cover(weights, cases, step)

    sites = []

    # Seeds: for each named region, the site that serves most of its cells
    for region in arguments.seed:
        own = Counter({key: count[region] for key, count in regions.items() if count[region]})
        if not own:
            continue
        site = best_site(cover, candidates, own)
        if site is None:
            continue
        cover.add(site)
        sites.append((region, site, True))

    # Zones: a band of the core, such as an end of the spine
    zones = []
    for text in arguments.zone:
        name, low, high = text.split(':')
        low, high = int(float(low) // step), int(float(high) // step)
        zones.append((name, low, high))
        own = Counter({key: weight for key, weight in weights.items() if low <= key[0] <= high})
        site = best_site(cover, [site for site in candidates if low <= site[0] <= high], own)
        if site is not None:
            cover.add(site)
            sites.append((name, site, True))

    # A lattice of the reach, at the offset that serves the logic with the
    # fewest sites once the sites that no cell needs are dropped and the
    # cells left short get sites of their own
    # The lattice of the case that asks for most sites: a diamond tiling
    # for one cluster within reach, a square grid for two
    fixed = [site for _, site, _ in sites]
    lattices = []
    for reach_um, need in cases:
        if need > 2:
            raise ValueError('a case of %d clusters within reach has no lattice here' % need)
        density = 1 / (2 * reach_um ** 2) if need == 1 else 1 / reach_um ** 2
        lattices.append((density, int(reach_um // step), need == 2))
    _, reach, square = max(lattices)
    shift = max(1, int(arguments.offset_step // step))
    span = reach if square else 2 * reach

    def trial_of(ox, oy):
        trial = Cover(weights, cases, step)
        for site in fixed:
            trial.add(site)
        added = lattice(candidates, reach, square, ox, oy)
        for site in added:
            trial.add(site)
        prune(trial, added)
        return trial, added

    # Offsets ranked by the lattice's own sites and the cells it leaves
    # short, and the best few completed
    ranked = []
    for ox in range(0, span, shift):
        for oy in range(0, span, shift):
            trial, added = trial_of(ox, oy)
            ranked.append((len(added), trial.unmet(), ox, oy))
    ranked.sort()
    best = None
    for _, _, ox, oy in ranked[:arguments.finished]:
        trial, added = trial_of(ox, oy)
        fill(trial, candidates, added)
        prune(trial, added)
        if best is None or len(added) < len(best):
            best = added
    for site in best:
        cover.add(site)
        sites.append((None, site, False))

    unmet = cover.unmet()

    # Reserves for the cases that hold with one spare used
    marked, reserve_unmet = set(), 0
    if arguments.reserve_case:
        if not (arguments.content and arguments.reserve):
            raise ValueError('--reserve-case needs --content and --reserve')
        content = tuple(int(part) for part in arguments.content.split(':'))
        extra = tuple(int(part) for part in arguments.reserve.split(':'))
        used_cases = [tuple(float(part) if index == 0 else int(part) for index, part in enumerate(text.split(':')))
                      for text in arguments.reserve_case]
        marked, reserve_unmet = reserve(weights, [site for _, site, _ in sites], used_cases, content, extra, step)

    smallest = int(min(reach for reach, _ in cases) // step)
    with open(arguments.out, 'w') as out:
        for index, (region, site, _) in enumerate(sites):
            name = region or next((zone for zone, low, high in zones if low <= site[0] <= high), None) \
                or region_of(site, regions, smallest) or 'other'
            out.write('%s %.3f %.3f %d\n' % (name, (site[0] + 0.5) * step, (site[1] + 0.5) * step,
                                             1 if index in marked else 0))
    print('spare sites: %d for %d cells and %d places, %d with a reserve, %d cell-cases unmet, %d unmet with one used' %
          (len(sites), sum(weights.values()) - places, places, len(marked), unmet, reserve_unmet))
    return 1 if unmet or reserve_unmet else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print('spare sites: %s' % error)
        sys.exit(2)
