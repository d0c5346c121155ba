#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include "vpi_user.h"
#include "sv_vpi_user.h"

#define MAX_VARIABLES 4096
#define MAX_NAME 256

struct variable {
  vpiHandle handle;
  char name[MAX_NAME];
};

struct variable_list {
  struct variable items[MAX_VARIABLES];
  int count;
};

struct watched_variable {
  char name[MAX_NAME];
  int combinational;
};

static struct watched_variable watched[MAX_VARIABLES];
static int watched_count;
static uint64_t clock_rise_time = UINT64_MAX;
static struct variable_list source_list;
static struct variable_list target_list;

static uint64_t now(void)
{
  s_vpi_time time = {vpiSimTime, 0, 0, 0.0};

  vpi_get_time(NULL, &time);
  return ((uint64_t)time.high << 32) | time.low;
}

static int is_variable(int type)
{
  switch (type) {
  case vpiReg:
  case vpiIntegerVar:
  case vpiIntVar:
  case vpiBitVar:
  case vpiByteVar:
  case vpiShortIntVar:
  case vpiLongIntVar:
  case vpiTimeVar:
  case vpiMemoryWord:
    return 1;
  default:
    return 0;
  }
}

static int find(const struct variable_list *list, const char *name)
{
  for (int i = 0; i < list->count; i++) {
    if (strcmp(list->items[i].name, name) == 0)
      return i;
  }
  return -1;
}

static void append(struct variable_list *list, vpiHandle handle, size_t prefix)
{
  const char *full_name = vpi_get_str(vpiFullName, handle);

  if (list->count == MAX_VARIABLES || strlen(full_name) - prefix >= MAX_NAME) {
    vpi_printf("reset spread: cannot keep %s\n", full_name);
    vpi_control(vpiFinish, 1);
    return;
  }
  if (find(list, full_name + prefix) >= 0)
    return;
  list->items[list->count].handle = handle;
  strcpy(list->items[list->count].name, full_name + prefix);
  list->count++;
}

// variables of a scope and of every module and generate block below it, named from the scope
static void collect(vpiHandle scope, size_t prefix, struct variable_list *list)
{
  static const int kinds[] = {vpiReg, vpiVariables, vpiMemory};
  vpiHandle iterator;
  vpiHandle item;

  for (size_t k = 0; k < sizeof kinds / sizeof kinds[0]; k++) {
    iterator = vpi_iterate(kinds[k], scope);
    while (iterator && (item = vpi_scan(iterator))) {
      int type = vpi_get(vpiType, item);

      if (type == vpiMemory || type == vpiRegArray) {
        vpiHandle words = vpi_iterate(vpiMemoryWord, item);
        vpiHandle word;

        while (words && (word = vpi_scan(words)))
          append(list, word, prefix);
      } else if (is_variable(type)) {
        append(list, item, prefix);
      }
    }
  }

  iterator = vpi_iterate(vpiInternalScope, scope);
  while (iterator && (item = vpi_scan(iterator))) {
    int type = vpi_get(vpiType, item);

    if (type != vpiTask && type != vpiFunction)
      collect(item, prefix, list);
  }
}

static void collect_scope(vpiHandle scope, struct variable_list *list)
{
  size_t prefix = strlen(vpi_get_str(vpiFullName, scope)) - strlen(vpi_get_str(vpiName, scope));

  collect(scope, prefix, list);
}

static PLI_INT32 clock_changed(p_cb_data data)
{
  if (data->value->value.scalar == vpi1)
    clock_rise_time = now();
  return 0;
}

static PLI_INT32 variable_changed(p_cb_data data)
{
  struct watched_variable *variable = (struct watched_variable *)data->user_data;

  if (now() != clock_rise_time)
    variable->combinational = 1;
  return 0;
}

static void register_change(vpiHandle handle, PLI_INT32 (*routine)(p_cb_data), s_vpi_value *value, void *user_data)
{
  static s_vpi_time time = {vpiSimTime, 0, 0, 0.0};
  s_cb_data callback;

  memset(&callback, 0, sizeof callback);
  callback.reason = cbValueChange;
  callback.cb_rtn = routine;
  callback.obj = handle;
  callback.time = &time;
  callback.value = value;
  callback.user_data = user_data;
  vpi_register_cb(&callback);
}

// $reset_spread_watch(clock, scope, ...)
// a variable that changes away from a rising edge of the clock is taken as combinational and is
// never copied, because a value put into it would stay until one of its inputs changes
static PLI_INT32 watch_calltf(PLI_BYTE8 *user_data)
{
  static s_vpi_value clock_value = {vpiScalarVal, {0}};
  static s_vpi_value variable_value = {vpiSuppressVal, {0}};
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle clock = vpi_scan(arguments);
  vpiHandle scope;

  (void)user_data;
  register_change(clock, clock_changed, &clock_value, NULL);

  while ((scope = vpi_scan(arguments))) {
    target_list.count = 0;
    collect_scope(scope, &target_list);
    for (int i = 0; i < target_list.count && watched_count < MAX_VARIABLES; i++) {
      struct watched_variable *variable = &watched[watched_count++];

      strcpy(variable->name, target_list.items[i].name);
      variable->combinational = 0;
      register_change(target_list.items[i].handle, variable_changed, &variable_value, variable);
    }
  }
  return 0;
}

static int combinational(const char *name)
{
  for (int i = 0; i < watched_count; i++) {
    if (strcmp(watched[i].name, name) == 0)
      return watched[i].combinational;
  }
  return 0;
}

static uint64_t next_random(uint64_t *state)
{
  uint64_t z = (*state += 0x9e3779b97f4a7c15ULL);

  z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
  z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
  return z ^ (z >> 31);
}

static void add_name(char *text, size_t size, const char *name)
{
  size_t used = strlen(text);

  if (used + strlen(name) + 2 < size)
    snprintf(text + used, size - used, " %s", name);
}

// $reset_spread_copy(pattern, source_scope, target_scope, ...)
// returns the number of registers that differ between the copies. pattern 0 copies every
// register, pattern 1 none, and any other a pseudo-random choice seeded by its number
static PLI_INT32 copy_calltf(PLI_BYTE8 *user_data)
{
  static char copied_names[8192];
  static char kept_names[8192];
  static char skipped_names[8192];
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle source_scope;
  vpiHandle target_scope;
  s_vpi_value value;
  int pattern;
  uint64_t state;
  int registers = 0;
  int copied = 0;
  int differing = 0;

  (void)user_data;
  value.format = vpiIntVal;
  vpi_get_value(vpi_scan(arguments), &value);
  pattern = value.value.integer;
  state = (uint64_t)pattern * 0x2545f4914f6cdd1dULL;
  copied_names[0] = '\0';
  kept_names[0] = '\0';
  skipped_names[0] = '\0';

  while ((source_scope = vpi_scan(arguments)) && (target_scope = vpi_scan(arguments))) {
    source_list.count = 0;
    target_list.count = 0;
    collect_scope(source_scope, &source_list);
    collect_scope(target_scope, &target_list);

    for (int i = 0; i < source_list.count; i++) {
      const char *name = source_list.items[i].name;
      int target = find(&target_list, name);
      int take = pattern == 0 || (pattern != 1 && (next_random(&state) & 1));
      int size;
      int words;
      s_vpi_vecval *source_value;
      s_vpi_vecval *target_value;
      int differ = 0;

      if (target < 0) {
        vpi_printf("reset spread: %s has no counterpart in %s\n", name, vpi_get_str(vpiFullName, target_scope));
        vpi_control(vpiFinish, 1);
        return 0;
      }
      if (combinational(name)) {
        add_name(skipped_names, sizeof skipped_names, name);
        continue;
      }
      registers++;

      size = vpi_get(vpiSize, source_list.items[i].handle);
      words = (size + 31) / 32;
      source_value = calloc(words, sizeof *source_value);
      value.format = vpiVectorVal;
      vpi_get_value(source_list.items[i].handle, &value);
      memcpy(source_value, value.value.vector, words * sizeof *source_value);
      vpi_get_value(target_list.items[target].handle, &value);
      target_value = value.value.vector;
      for (int w = 0; w < words; w++) {
        uint32_t mask = (w == words - 1 && size % 32) ? (1u << (size % 32)) - 1 : 0xffffffffu;

        if (((source_value[w].aval ^ target_value[w].aval) & mask) ||
            ((source_value[w].bval ^ target_value[w].bval) & mask))
          differ = 1;
      }

      if (take) {
        copied++;
        if (differ) {
          value.format = vpiVectorVal;
          value.value.vector = source_value;
          vpi_put_value(target_list.items[target].handle, &value, NULL, vpiNoDelay);
        }
      }
      if (differ) {
        differing++;
        add_name(take ? copied_names : kept_names, take ? sizeof copied_names : sizeof kept_names, name);
      }
      free(source_value);
    }
  }

  vpi_printf("reset spread: pattern %d takes %d of %d registers from the early copy, %d differ\n",
             pattern, copied, registers, differing);
  vpi_printf("reset spread:   differing, taken:%s\n", copied_names[0] ? copied_names : " none");
  vpi_printf("reset spread:   differing, kept:%s\n", kept_names[0] ? kept_names : " none");
  if (skipped_names[0])
    vpi_printf("reset spread:   combinational, left alone:%s\n", skipped_names);

  value.format = vpiIntVal;
  value.value.integer = differing;
  vpi_put_value(call, &value, NULL, vpiNoDelay);
  return 0;
}

static PLI_INT32 copy_sizetf(PLI_BYTE8 *user_data)
{
  (void)user_data;
  return 32;
}

static void register_tasks(void)
{
  s_vpi_systf_data watch = {vpiSysTask, 0, "$reset_spread_watch", watch_calltf, NULL, NULL, NULL};
  s_vpi_systf_data copy = {vpiSysFunc, vpiSysFuncInt, "$reset_spread_copy", copy_calltf, NULL, copy_sizetf, NULL};

  vpi_register_systf(&watch);
  vpi_register_systf(&copy);
}

void (*vlog_startup_routines[])(void) = {register_tasks, NULL};
